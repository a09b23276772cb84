copy 0 beat 1: queue [0-9]+ \(slice [0-3] local [0-9]+\) holds 0 x 256 B, expected [1-9][0-9]* x 256 B
