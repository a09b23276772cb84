a SATURATION clear met the dequeue branch gate closed
