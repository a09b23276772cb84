top BIST_STATUS 00000002 with a copy held in the ring, expected 00000001
