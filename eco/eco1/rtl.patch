diff --git a/rtl/slice/mir_depth_file.v b/rtl/slice/mir_depth_file.v
index 6500727..5e57575 100644
--- a/rtl/slice/mir_depth_file.v
+++ b/rtl/slice/mir_depth_file.v
@@ -25,6 +25,7 @@ module mir_depth_file (
     output reg  [23:0]   deq_depth_before,
     output reg  [23:0]   deq_depth_after,
 
+    input  wire          saturation_clear,
     output reg  [15:0]   saturation_count,
 
     input  wire [5:0]    read_queue,
@@ -160,7 +161,7 @@ module mir_depth_file (
         last_deq_depth <= deq_result;
     end
 
-    // Count saturations
+    // Count saturations, holding at the top
     always @(posedge deq_clk) begin
         if (!rst_n)
             deq_saturated <= 1'b0;
@@ -171,7 +172,9 @@ module mir_depth_file (
     always @(posedge deq_clk) begin
         if (!rst_n)
             saturation_count <= 16'd0;
-        else if (deq_saturated)
+        else if (saturation_clear)
+            saturation_count <= 16'd0;
+        else if (deq_saturated && saturation_count != 16'hFFFF)
             saturation_count <= saturation_count + 16'd1;
     end
 
diff --git a/rtl/slice/mir_slice.v b/rtl/slice/mir_slice.v
index 1ab7d9f..3c356a3 100644
--- a/rtl/slice/mir_slice.v
+++ b/rtl/slice/mir_slice.v
@@ -176,6 +176,11 @@ module mir_slice #(
         end
     end
 
+    // Decode the clearing writes to DROP_COUNT and SATURATION
+    wire count_write      = cfg_req_c0 & cfg_write_c0 & (cfg_addr_c0[11:2] == 10'd0);
+    wire drop_clear       = count_write & (cfg_addr_c0[1:0] == 2'd1);
+    wire saturation_clear = count_write & (cfg_addr_c0[1:0] == 2'd2);
+
     // Gate requests
     wire reset           = ~rst_n_c0;
     wire enq_request     = enq_valid_c0 | (record_waiting & ~record_side) | enq_busy | bist_busy;
@@ -189,14 +194,16 @@ module mir_slice #(
 
     // Open every gate in reset
     wire enq_enable     = reset | enq_request;
-    wire deq_enable     = reset | deq_request;
+    wire deq_enable     = reset | deq_request | saturation_clear;
     wire depth_enable   = reset | depth_request;
     wire shadow_enable  = reset | shadow_request;
     wire cfg_enable     = reset | cfg_request;
     wire bist_enable    = reset | bist_request;
-    wire trigger_enable = reset | trigger_request;
+    wire trigger_enable = reset | trigger_request | drop_clear;
     wire stream_enable  = reset | stream_request;
-    wire root_enable    = enq_enable | deq_enable | depth_enable | cfg_enable | bist_enable | trigger_enable;
+    // A clearing write opens its counter's branch in the cycle of the write. The root keeps its own
+    // terms, because cfg_enable already holds every configuration request.
+    wire root_enable    = reset | enq_request | deq_request | depth_request | cfg_request | bist_request | trigger_request;
 
     // Tie the test enable to both test inputs. Every gate then passes shift and capture edges
     // whatever its functional enable holds.
@@ -406,6 +413,7 @@ module mir_slice #(
         .deq_c2_queue     (deq_c2_queue),
         .deq_depth_before (deq_depth_before),
         .deq_depth_after  (deq_depth_after),
+        .saturation_clear (saturation_clear),
         .saturation_count (saturation_count),
         .read_queue       (cfg_addr_c0[5:0]),
         .read_depth       (depth_data),
@@ -440,6 +448,7 @@ module mir_slice #(
         .clk                     (trigger_clk),
         .rst_n                   (rst_n_c0),
         .ready                   (trig_ready_c0),
+        .drop_clear              (drop_clear),
         .depth_trigger_valid     (enq_trigger_valid),
         .depth_trigger_queue     (enq_trigger_queue),
         .depth_trigger_depth     (enq_trigger_depth),
@@ -537,6 +546,10 @@ module mir_slice #(
     assert property (@(posedge clk) !bist_enable || root_enable);
     assert property (@(posedge clk) !trigger_enable || root_enable);
 
+    // A clearing write finds its counter's branch open
+    assert property (@(posedge clk) !saturation_clear || deq_enable);
+    assert property (@(posedge clk) !drop_clear || trigger_enable);
+
     // The shadow copies and the stream advances only while the stream gate is open
     assert property (@(posedge clk) !shadow_enable || stream_enable);
     assert property (@(posedge clk) !snap_busy || stream_enable);
diff --git a/rtl/slice/mir_trigger_queue.v b/rtl/slice/mir_trigger_queue.v
index 533dd1f..c394534 100644
--- a/rtl/slice/mir_trigger_queue.v
+++ b/rtl/slice/mir_trigger_queue.v
@@ -3,6 +3,7 @@ module mir_trigger_queue (
     input  wire        clk,
     input  wire        rst_n,
     input  wire        ready,
+    input  wire        drop_clear,
 
     input  wire        depth_trigger_valid,
     input  wire [5:0]  depth_trigger_queue,
@@ -79,12 +80,18 @@ module mir_trigger_queue (
         entries <= entries_next;
     end
 
-    // Count dropped triggers
+    // Count dropped triggers, holding at the top
+    wire [16:0] drop_sum = {1'b0, drop_count} + {15'd0, dropped};
+
     always @(posedge clk) begin
         if (!rst_n)
             drop_count <= 16'd0;
+        else if (drop_clear)
+            drop_count <= 16'd0;
+        else if (drop_sum[16])
+            drop_count <= 16'hFFFF;
         else
-            drop_count <= drop_count + {14'd0, dropped};
+            drop_count <= drop_sum[15:0];
     end
 
     assign trig_valid = entry_valid[0];
