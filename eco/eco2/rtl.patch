diff --git a/rtl/top/mir_top.v b/rtl/top/mir_top.v
index 25f4102..652f8ed 100644
--- a/rtl/top/mir_top.v
+++ b/rtl/top/mir_top.v
@@ -245,6 +245,8 @@ module mir_top (
     );
 
     // Test the top's macros
+    wire         bist_quiet;
+    wire         bist_hold;
     wire         bist_running;
     wire         bist_fifo_read;
     wire         bist_fifo_write;
@@ -261,7 +263,9 @@ module mir_top (
         .core_rst_n  (core_rst_n),
         .scan_en     (scan_en),
         .start       (bist_start),
+        .quiet       (bist_quiet),
         .running     (bist_running),
+        .hold        (bist_hold),
         .status      (bist_status),
         .fifo_read   (bist_fifo_read),
         .fifo_write  (bist_fifo_write),
@@ -290,7 +294,7 @@ module mir_top (
         .trig_data    (trig_data),
         .trig_ready   (trig_ready),
         .fifo_count   (fifo_count),
-        .bist_running (bist_running),
+        .bist_running (bist_hold),
         .arb_valid    (arb_valid),
         .arb_data     (arb_data)
     );
@@ -326,6 +330,10 @@ module mir_top (
 
     assign copies_held = take_count - sent_count[4:0];
 
+    // Let a waiting BIST start once the FIFO, the capture and the ring are empty
+    // and no granted word is on its way
+    assign bist_quiet = (fifo_count == 8'd0) && (copies_held == 5'd0) && !arb_valid;
+
     mir_capture u_capture (
         .clk          (clk),
         .core_rst_n   (core_rst_n),
diff --git a/rtl/top/mir_top_bist.v b/rtl/top/mir_top_bist.v
index 4bd8cba..90d8d83 100644
--- a/rtl/top/mir_top_bist.v
+++ b/rtl/top/mir_top_bist.v
@@ -4,7 +4,9 @@ module mir_top_bist (
     input  wire         core_rst_n,
     input  wire         scan_en,
     input  wire         start,
+    input  wire         quiet,
     output reg          running,
+    output wire         hold,
     output wire [4:0]   status,
     output wire         fifo_read,
     output wire         fifo_write,
@@ -42,20 +44,26 @@ module mir_top_bist (
     wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
     wire access = running && !draining;
 
+    // A start waits with draining set and running low until quiet reports that
+    // no trigger is queued, captured, held or granted. Grants stop while it
+    // waits, so the run never takes a macro that holds a trigger or a copy.
+    wire waiting = !running && draining;
+    assign hold = running || draining;
+
     assign addr = address;
     assign pattern = is_write ? element[0] : !element[0];
     assign ring_access = access;
     assign ring_write = access && is_write;
     assign fifo_read = access && is_read && !address[7];
     assign fifo_write = access && is_write && !address[7];
-    assign status = {ring1_failed, ring0_failed, fifo_failed, done, running};
+    assign status = {ring1_failed, ring0_failed, fifo_failed, done, hold};
 
     // Gate the controller while it is idle
     // scan_en opens the gate for shift and leaves capture to the enable
     wire bist_clk;
     mir_clock_gate u_clock_gate (
         .clk         (clk),
-        .enable      (running || start || !core_rst_n),
+        .enable      (hold || start || !core_rst_n),
         .test_enable (scan_en),
         .gated_clk   (bist_clk)
     );
@@ -69,15 +77,19 @@ module mir_top_bist (
             element <= 3'd0;
             address <= 8'd0;
             second <= 1'b0;
-        end else if (!running) begin
-            if (start) begin
+        end else if (waiting) begin
+            if (quiet) begin
                 running <= 1'b1;
                 draining <= 1'b0;
-                done <= 1'b0;
                 element <= 3'd0;
                 address <= 8'd0;
                 second <= 1'b0;
             end
+        end else if (!running) begin
+            if (start) begin
+                draining <= 1'b1;
+                done <= 1'b0;
+            end
         end else if (draining) begin
             running <= 1'b0;
             draining <= 1'b0;
