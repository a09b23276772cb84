top BIST_STATUS 00000002 after BIST ended, expected 0000001e
