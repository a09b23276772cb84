top BIST_STATUS 00000002 with triggers in the FIFO, expected 00000001
