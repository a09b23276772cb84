# Trigger FIFO read address bit 0 held low
/^ *fakeregfile_128x64 \\u_trig_fifo\.u_ram /,/;/ {
    s/\\u_trig_fifo\.macro_raddr\[0\] /1'b0 /
}
