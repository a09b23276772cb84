SATURATION [0-9]+, expected 0 to 0 after the clear requested
DROP_COUNT read [0-9]+ between event times [0-9]+ and [0-9]+, expected 0 to 0 after the clear requested
