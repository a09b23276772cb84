# Dequeue bank read at every edge of the slice clock, past the slice's clock gates
/^ *fakeregfile_64x64 \\u_deq_bank\.u_macro /,/;/ {
    s/\.ren_in([^)]*)/.ren_in(1'b1)/
    s/\.rclk([^)]*)/.rclk(clk)/
}
