DROP_COUNT reads 0, expected 65535
