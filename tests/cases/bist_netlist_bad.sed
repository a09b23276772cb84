# FIFO read data bit 37 stuck at 1
s/rdata_out <= mem\[raddr_in\];/rdata_out <= mem[raddr_in] | 64'h0000_0020_0000_0000;/
