// Macro enable watch
`timescale 1ns/1ps

module mir_enable_watch (
  input wire clock,
  input wire enable
);
  int index = -1;

  // Enroll with the bench by instance path, which names the macro in RTL and netlists alike
  initial index = mir_tb.enable_enroll($sformatf("%m"));

  // An unknown enable counts as asserted
  always @(posedge clock)
    if (enable !== 1'b0 && index >= 0)
      mir_tb.enable_seen(index);
endmodule

// Watch each enable on its own port clock
bind fakeregfile_64x64 mir_enable_watch u_read_enable (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 mir_enable_watch u_write_enable (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 mir_enable_watch u_read_enable (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 mir_enable_watch u_write_enable (.clock(wclk), .enable(wen_in));
bind fakeram_256x128 mir_enable_watch u_chip_enable (.clock(clk), .enable(ce_in));
bind fakeram_256x128 mir_enable_watch u_write_enable (.clock(clk), .enable(we_in));
