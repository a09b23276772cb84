diff --git a/tb/mir_tb.sv b/tb/mir_tb.sv
index 4f818ad..fc4729a 100644
--- a/tb/mir_tb.sv
+++ b/tb/mir_tb.sv
@@ -85,6 +85,9 @@ module mir_tb;
   localparam int ACK_LIMIT = 40;
 
   realtime period_ns;
+  realtime reg_half = REG_HALF;
+  realtime reg_rise_time = 0;
+  realtime core_rise_time = 0;
   realtime drive_delay;
   realtime sample_delay;
   string test_name;
@@ -162,6 +165,7 @@ module mir_tb;
   longint unsigned record_low[SLICES];
   int slice_bist[SLICES];
   int top_bist;
+  int top_bist_failed = 0;
   int expect_top_status;
   int inflight_value;
   int reg_wdata_next;
@@ -177,6 +181,11 @@ module mir_tb;
     return event_time(edge_count);
   endfunction
 
+  // Event time of the last core edge at or before a moment ahead
+  function automatic int event_time_at(realtime moment);
+    return now_time() + int'($floor((moment - core_rise_time) / period_ns));
+  endfunction
+
   // A run stops at its first error unless +max_errors asks for more
   function automatic void fail(string message);
     errors++;
@@ -208,10 +217,15 @@ module mir_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // A run may change reg_half, which takes effect at the next edge
   initial begin : register_clock
     reg_clk = 0;
     #(REG_PHASE);
-    forever #(REG_HALF) reg_clk = ~reg_clk;
+    forever begin
+      #(reg_half) reg_clk = ~reg_clk;
+      if (reg_clk)
+        reg_rise_time = $realtime;
+    end
   end
 
   // Profile and select lookups
@@ -634,6 +648,9 @@ module mir_tb;
       beat_formed = t;
     if (mir_valid && !mir_ready)
       model.note_stall(t);
+    // A started top BIST holds triggers back as a stall does
+    if (top_bist == 1)
+      model.note_stall(t);
 
     if (mir_valid && mir_ready) begin
       held_valid = 0;
@@ -651,6 +668,7 @@ module mir_tb;
     forever begin
       @(posedge clk);
       edge_count++;
+      core_rise_time = $realtime;
       sample_edge();
       #(drive_delay);
       drive_cycle();
@@ -739,6 +757,53 @@ module mir_tb;
     clear_watch_count++;
   endfunction
 
+  // BIST watch reports, from make's own builds, which bind a watch into the top
+  int bist_watch_count = 0;
+  bit bist_march_active = 0;
+  int bist_march_edge = 0;
+  int bist_march_cycles[$];
+  int bist_ignored_starts = 0;
+  int bist_held_arrivals[SLICES] = '{default: 0};
+
+  function automatic void bist_watch_enroll();
+    bist_watch_count++;
+  endfunction
+
+  function automatic void bist_watch_fail(string message);
+    fail(message);
+  endfunction
+
+  function automatic void bist_watch_march(bit active, int cycles);
+    bist_march_active = active;
+    if (active)
+      bist_march_edge = edge_count;
+    else
+      bist_march_cycles.push_back(cycles);
+  endfunction
+
+  function automatic void bist_watch_ignored_start();
+    bist_ignored_starts++;
+  endfunction
+
+  function automatic void bist_watch_held_arrival(int s);
+    bist_held_arrivals[s]++;
+  endfunction
+
+  // Macro word faults, from the injectors bound into the top's macro models
+  localparam int MACRO_FAULT_WORD = 37;
+  bit macro_fault_armed = 0;
+  int macro_fault_models = 0;
+  int macro_faults_made = 0;
+
+  function automatic void macro_fault_enroll();
+    macro_fault_models++;
+  endfunction
+
+  function automatic void macro_fault_made(string where);
+    macro_faults_made++;
+    note($sformatf("bit 0 of word %0d flipped in %s", MACRO_FAULT_WORD, where));
+  endfunction
+
   // Register map helpers
 
   function automatic int slice_address(int s, int offset);
@@ -884,15 +949,16 @@ module mir_tb;
         TOP_TIME_HI:
           if (value != 0)
             return $sformatf("TIME_HI %0d, expected 0", value);
+        // top_bist_failed holds the failure bits that a run expects from faults it put into the macros
         TOP_BIST_STATUS: begin
-          if ((value & ~3) != 0)
+          if ((value & ~3 & ~top_bist_failed) != 0)
             return $sformatf("top BIST_STATUS %h shows a failure or unused bits", value);
           if (top_bist == 0 && value != 0)
             return $sformatf("top BIST_STATUS %h before any BIST", value);
-          if (top_bist == 1 && value != 1 && value != 2)
+          if (top_bist == 1 && (value & 3) != 1 && (value & 3) != 2)
             return $sformatf("top BIST_STATUS %h while BIST runs", value);
-          if (top_bist == 2 && value != 2)
-            return $sformatf("top BIST_STATUS %h after BIST ended", value);
+          if (top_bist == 2 && value != (2 | top_bist_failed))
+            return $sformatf("top BIST_STATUS %h after BIST ended, expected %h", value, 2 | top_bist_failed);
         end
         default:
           if (value != 0)
@@ -1502,6 +1568,8 @@ module mir_tb;
     limit_us = (test_name == "profiles") ? 80 : (test_name == "overflow" || test_name == "bist" || test_name == "records") ? 40 : 20;
     if (test_name.substr(0, 5) == "clear_")
       limit_us = (test_name == "clear_saturate") ? 200 : 60;
+    if (test_name.substr(0, 4) == "bist_")
+      limit_us = 400;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1531,7 +1599,12 @@ module mir_tb;
       "clear_idle",
       "clear_reg_reset",
       "clear_saturate",
-      "clear_core_reset":
+      "clear_core_reset",
+      "bist_trigger",
+      "bist_two_triggers",
+      "bist_held_copy",
+      "bist_fifo",
+      "bist_fault":
         run_start = 1;
       default: fail({"unknown test ", test_name});
     endcase
@@ -1711,4 +1784,44 @@ module mir_tb;
     end
   end
 
+  initial begin : process_bist_trigger
+    wait (run_start);
+    if (test_name == "bist_trigger") begin
+      run_bist_trigger();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_bist_two_triggers
+    wait (run_start);
+    if (test_name == "bist_two_triggers") begin
+      run_bist_two_triggers();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_bist_held_copy
+    wait (run_start);
+    if (test_name == "bist_held_copy") begin
+      run_bist_held_copy();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_bist_fifo
+    wait (run_start);
+    if (test_name == "bist_fifo") begin
+      run_bist_fifo();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_bist_fault
+    wait (run_start);
+    if (test_name == "bist_fault") begin
+      run_bist_fault();
+      run_done = 1;
+    end
+  end
+
 endmodule
diff --git a/tb/mir_tb_runs.svh b/tb/mir_tb_runs.svh
index 1c4e6ac..c8ed954 100644
--- a/tb/mir_tb_runs.svh
+++ b/tb/mir_tb_runs.svh
@@ -2053,3 +2053,422 @@
     spaced_triggers(0, 2);
     final_checks();
   endtask
+
+  // Starts of the top's BIST with triggers, copies and grants in flight
+
+  // Profile 2 raises a depth trigger on every enqueue of queue 63 that leaves bytes in it
+  task automatic setup_bist_queue(int s);
+    reserved[s][63] = 1;
+    write_register(profile_address(s, 2, FIELD_DEPTH_ON), 1);
+    write_register(profile_address(s, 2, FIELD_DEPTH_OFF), 'hFFFFFE);
+    select_profile(s, 63, 2);
+  endtask
+
+  task automatic set_register_period(realtime period);
+    reg_half = period / 2.0;
+    repeat (3) @(posedge reg_clk);
+    note($sformatf("reg_clk period %0.3f ns", period));
+  endtask
+
+  task automatic wait_engine_empty();
+    int value;
+    int polls = 0;
+    do begin
+      read_register(TOP_STATUS, value);
+      if (++polls > 400) begin
+        fail($sformatf("STATUS still %h after %0d reads", value, polls));
+        break;
+      end
+    end while (value != 'h5);
+  endtask
+
+  task automatic start_top_bist();
+    write_register(TOP_BIST_CONTROL, 1);
+  endtask
+
+  // Poll BIST_STATUS until bit 1, each read checked for bits 2 to 4
+  int bist_runs = 0;
+
+  task automatic await_top_bist(int limit);
+    int value;
+    int polls = 0;
+    bist_runs++;
+    do begin
+      read_register(TOP_BIST_STATUS, value);
+      if (++polls > limit) begin
+        fail($sformatf("top BIST_STATUS still %h after %0d reads", value, polls));
+        break;
+      end
+    end while (!value[1]);
+    top_bist = 2;
+  endtask
+
+  // Read BIST_STATUS until event time t; each read must show the start waiting or running
+  task automatic expect_bist_held(int t, string reason);
+    int value;
+    while (now_time() < t) begin
+      read_register(TOP_BIST_STATUS, value);
+      if (value != 1)
+        fail($sformatf("top BIST_STATUS %h %s, expected 00000001", value, reason));
+    end
+  endtask
+
+  // Trigger enqueues of queue 63, one per slice in the mask, at event time t
+  function automatic void bist_triggers(int slices, int t);
+    for (int s = 0; s < SLICES; s++)
+      if (slices[s])
+        enqueue_at(s, t, 63, rng.range(1, 16000));
+  endfunction
+
+  function automatic int mask_count(int slices);
+    int count = 0;
+    for (int s = 0; s < SLICES; s++)
+      count += slices[s];
+    return count;
+  endfunction
+
+  // Each trigger of the slices in the mask raised at event time t has its copy
+  task automatic expect_bist_copies(int slices, int t, string label);
+    int value;
+    for (int s = 0; s < SLICES; s++)
+      if (slices[s])
+        foreach (model.triggers[s][i])
+          if (model.triggers[s][i].event_time == t && model.triggers[s][i].status != DELIVERED) begin
+            read_register(slice_address(s, SLICE_DROP_COUNT), value);
+            fail($sformatf("%s: slice %0d trigger raised at event time %0d has no copy after the BIST, DROP_COUNT reads %0d",
+                           label, s, t, value));
+          end
+  endtask
+
+  task automatic expect_copy_count(int first, int count, string label);
+    if (model.copies - first != count)
+      fail($sformatf("%s: %0d copies for %0d triggers", label, model.copies - first, count));
+  endtask
+
+  // Enqueues in the cycle after the STATUS read that finds the engine empty, and the start at the next
+  // reg_clk edge
+  task automatic bist_case(int slices, string label);
+    int first;
+    int t;
+    wait_engine_empty();
+    first = model.copies;
+    t = now_time() + 2;
+    bist_triggers(slices, t);
+    start_top_bist();
+    note($sformatf("%s: reg_req of the start %0d event times after the enqueue", label,
+                   event_time(access_edge_req) - t));
+    await_top_bist(400);
+    drain(1000);
+    expect_bist_copies(slices, t, label);
+    expect_copy_count(first, mask_count(slices), label);
+  endtask
+
+  // Enqueues at offset event times before the reg_req rise of the start (after it if offset is
+  // negative). Returns the offset reached, which the edge times predict.
+  task automatic bist_pass(int slices, int offset, output int reached);
+    realtime request_edge;
+    int edges = 0;
+    int t;
+    int first;
+    wait_engine_empty();
+    first = model.copies;
+
+    // find the first reg_clk edge that leaves room to schedule the enqueues
+    request_edge = reg_rise_time + 2.0 * reg_half;
+    forever begin
+      t = event_time_at(request_edge + REG_DRIVE) - offset;
+      if (t >= now_time() + 2)
+        break;
+      request_edge += 2.0 * reg_half;
+      edges++;
+    end
+    bist_triggers(slices, t);
+    repeat (edges) @(posedge reg_clk);
+    start_top_bist();
+    reached = event_time(access_edge_req) - t;
+    await_top_bist(400);
+    if (bist_watch_count > 0)
+      note($sformatf("enqueues %0d event times before reg_req, march from %0d event times after them", reached,
+                     event_time(bist_march_edge) - t));
+    drain(1000);
+    expect_bist_copies(slices, t, $sformatf("start %0d event times after the enqueues", reached));
+    expect_copy_count(first, mask_count(slices), $sformatf("start %0d event times after the enqueues", reached));
+  endtask
+
+  // Every offset from first to last, tried again where the prediction missed
+  task automatic sweep_bist(int slices, int first, int last);
+    bit seen[int];
+    int reached;
+    int passes = 0;
+    for (int offset = first; offset <= last; offset++) begin
+      bist_pass(slices, offset, reached);
+      seen[reached] = 1;
+      passes++;
+    end
+    for (int offset = first; offset <= last; offset++)
+      while (!seen.exists(offset)) begin
+        bist_pass(slices, offset, reached);
+        seen[reached] = 1;
+        if (++passes > 2 * (last - first + 1)) begin
+          fail($sformatf("bench: offset %0d of the BIST sweep not reached in %0d passes", offset, passes));
+          break;
+        end
+      end
+    note($sformatf("offsets %0d to %0d reached in %0d starts, %0d copies checked so far", first, last, passes,
+                   model.copies));
+  endtask
+
+  // Second start while bit 0 is set
+  task automatic ignored_start(string label);
+    int ignored = bist_ignored_starts;
+    note($sformatf("second start %s", label));
+    start_top_bist();
+    wait_cycles(4);
+    if (bist_watch_count > 0 && bist_ignored_starts != ignored + 1)
+      fail($sformatf("the BIST watch saw %0d ignored starts for the second start %s", bist_ignored_starts - ignored,
+                     label));
+  endtask
+
+  // One march per run, every march the same length, so that no ignored start restarted one
+  task automatic check_marches();
+    // Only make's RTL build carries the watch, so elsewhere the copies alone judge the runs
+    if (bist_watch_count == 0) begin
+`ifdef MIR_RTL_PROBES
+`ifndef MIR_NO_BIST_WATCH
+      fail("bench: no BIST watch in this build, so grants and march starts went unchecked");
+`endif
+`endif
+      note("no BIST watch in this build: grants and march starts are judged by the copies alone");
+      return;
+    end
+    if (bist_march_cycles.size() != bist_runs)
+      fail($sformatf("%0d top BIST marches for %0d runs", bist_march_cycles.size(), bist_runs));
+    foreach (bist_march_cycles[i])
+      if (bist_march_cycles[i] != bist_march_cycles[0])
+        fail($sformatf("top BIST march %0d took %0d cycles, march 0 took %0d", i, bist_march_cycles[i],
+                       bist_march_cycles[0]));
+    note($sformatf("%0d marches of %0d cycles each, no grant while bit 0 was set", bist_march_cycles.size(),
+                   bist_march_cycles.size() > 0 ? bist_march_cycles[0] : 0));
+    for (int s = 0; s < SLICES; s++)
+      if (bist_held_arrivals[s] == 1)
+        note($sformatf("slice %0d passed one trigger word to the top's arbiter places while bit 0 was set", s));
+      else if (bist_held_arrivals[s] > 1)
+        note($sformatf("slice %0d passed %0d trigger words to the top's arbiter places while bit 0 was set", s,
+                       bist_held_arrivals[s]));
+  endtask
+
+  task automatic start_bist_run();
+    start_run();
+    set_all_traffic(100, 100);
+    for (int s = 0; s < SLICES; s++)
+      setup_bist_queue(s);
+    wait_cycles(100);
+  endtask
+
+  // One trigger in slice 0 across the start, at two reg_clk periods
+  task automatic run_bist_trigger();
+    start_bist_run();
+    set_register_period(12.467);
+    note("one trigger in slice 0, start at the next reg_clk edge");
+    bist_case(1, "one trigger");
+
+    note("trigger swept from 4 event times after to 12 before the start's reg_req rise");
+    sweep_bist(1, -4, 12);
+    set_register_period(25.0);
+    note("the same sweep");
+    sweep_bist(1, -4, 12);
+    check_marches();
+    final_checks();
+  endtask
+
+  // Triggers in slices 0 and 1 in one cycle across the start, at two reg_clk periods, and triggers
+  // raised while the start waits or runs
+  task automatic run_bist_two_triggers();
+    int t;
+    start_bist_run();
+    set_register_period(12.467);
+    note("triggers in slices 0 and 1 in one cycle, start at the next reg_clk edge");
+    bist_case(3, "two triggers");
+
+    note("both triggers swept from 4 event times after to 12 before the start's reg_req rise");
+    sweep_bist(3, -4, 12);
+    set_register_period(5.0);
+    note("the same sweep from 8 event times after the rise, so that the start also stops both grants");
+    sweep_bist(3, -8, 12);
+
+    note("eight triggers in slice 2 while the march runs: two reach the top's places, four wait, two are dropped");
+    wait_engine_empty();
+    start_top_bist();
+    wait_cycles(200);
+    t = now_time() + 2;
+    schedule(2, 0, t, 63, 100, 0, 8);
+    wait_time(t + 20);
+    expect_bist_held(t + 60, "with the march running");
+    await_top_bist(400);
+    drain(2000);
+    check_register(slice_address(2, SLICE_DROP_COUNT));
+    check_marches();
+    final_checks();
+  endtask
+
+  // A copy held in the ring by mir_ready
+  task automatic run_bist_held_copy();
+    int t;
+    int first;
+    int start_time;
+    int waited;
+    start_bist_run();
+    set_register_period(12.467);
+
+    note("start with the engine empty, for the length of a march");
+    wait_engine_empty();
+    start_top_bist();
+    await_top_bist(400);
+
+    note("a copy of slice 0 held in the ring with mir_ready low");
+    wait_engine_empty();
+    ready_hold_low = 1;
+    first = model.copies;
+    t = now_time() + 2;
+    bist_triggers(1, t);
+    wait_time(t + 60);
+    expect_top_status = 'h0001_0001;
+    check_register(TOP_STATUS);
+
+    note("start, then triggers in slices 1 to 3 and 4000 cycles of BIST_STATUS reads");
+    start_top_bist();
+    start_time = now_time();
+    t = now_time() + 2;
+    bist_triggers('b0110, t);
+    schedule(3, 0, t, 63, 100, 0, 8);
+    expect_bist_held(start_time + 1500, "with a copy held in the ring");
+    ignored_start("while the start waits");
+    expect_bist_held(start_time + 4000, "with a copy held in the ring");
+    check_register(TOP_STATUS);
+    expect_top_status = -1;
+
+    note("mir_ready high: the held copy leaves, then the march runs");
+    ready_hold_low = 0;
+    waited = 0;
+    while (model.copies == first) begin
+      @(posedge clk);
+      if (++waited > 200) begin
+        fail("the held copy did not leave within 200 cycles of mir_ready rising");
+        break;
+      end
+    end
+    waited = 0;
+    while (!bist_march_active && bist_watch_count > 0) begin
+      @(posedge clk);
+      if (++waited > 400) begin
+        fail("the march did not start within 400 cycles of the held copy");
+        break;
+      end
+    end
+    if (bist_watch_count > 0 && model.copies != first + 1)
+      fail($sformatf("%0d copies before the march, expected the held copy alone", model.copies - first));
+    wait_cycles(300);
+    ignored_start("while the march runs");
+    await_top_bist(400);
+    drain(2000);
+    note($sformatf("%0d copies after the start", model.copies - first));
+    check_marches();
+    final_checks();
+  endtask
+
+  // Triggers waiting in the FIFO
+  task automatic run_bist_fifo();
+    int t;
+    int value;
+    int entries;
+    int first;
+    start_bist_run();
+    set_register_period(12.467);
+
+    note("ring full and triggers in the FIFO with mir_ready low");
+    wait_engine_empty();
+    ready_hold_low = 1;
+    t = now_time() + 2;
+    for (int n = 0; n < 24; n++)
+      enqueue_at(n % SLICES, t + 2 * n, 63, rng.range(1, 16000));
+    wait_time(t + 16 * 40 + 100);
+    read_register(TOP_STATUS, value);
+    entries = (value >> 8) & 'hFF;
+    note($sformatf("%0d copies held, %0d triggers in the FIFO", (value >> 16) & 'h1F, entries));
+    if (((value >> 16) & 'h1F) != 16 || entries < 4)
+      fail($sformatf("bench: STATUS %h, the test needs a full ring and 4 triggers in the FIFO", value));
+
+    note("start, then eight triggers in slice 2 and 3000 cycles of BIST_STATUS reads");
+    start_top_bist();
+    t = now_time() + 2;
+    schedule(2, 0, t, 63, 100, 0, 8);
+    expect_top_status = value;
+    expect_bist_held(t + 3000, "with triggers in the FIFO");
+    check_register(TOP_STATUS);
+    expect_top_status = -1;
+
+    note("mir_ready high: the ring and the FIFO drain, then the march runs");
+    ready_hold_low = 0;
+    await_top_bist(800);
+    drain(3000);
+    check_register(slice_address(2, SLICE_DROP_COUNT));
+
+    note("twelve triggers in three cycles with mir_ready high, start while the FIFO holds them");
+    wait_engine_empty();
+    first = model.copies;
+    t = now_time() + 2;
+    for (int n = 0; n < 3; n++)
+      bist_triggers('b1111, t + n);
+    wait_time(t + 14);
+    start_top_bist();
+    read_register(TOP_STATUS, value);
+    note($sformatf("%0d triggers in the FIFO after the start", (value >> 8) & 'hFF));
+    if (((value >> 8) & 'hFF) == 0)
+      fail($sformatf("bench: STATUS %h, the FIFO is empty after the start", value));
+    expect_bist_held(now_time() + 100, "with triggers in the FIFO");
+    await_top_bist(400);
+    drain(2000);
+    for (int n = 0; n < 3; n++)
+      expect_bist_copies('b1111, t + n, "twelve triggers");
+    expect_copy_count(first, 12, "twelve triggers");
+    check_marches();
+    final_checks();
+  endtask
+
+  // A march with one word of each of the top's macros flipped, then a clean march
+  task automatic run_bist_fault();
+    int value;
+    start_bist_run();
+    set_register_period(12.467);
+    // Leave the faulty march out where the injectors cannot be bound
+`ifdef MIR_ENABLE_WATCH
+    if (macro_fault_models != 3)
+      fail($sformatf("bench: %0d macro fault injectors bound, expected one in the FIFO and one in each ring bank",
+                     macro_fault_models));
+
+    note($sformatf("march with word %0d of the FIFO and both ring banks flipped once element 0 has written it",
+                   MACRO_FAULT_WORD));
+    wait_engine_empty();
+    macro_fault_armed = 1;
+    top_bist_failed = 'h1C;
+    start_top_bist();
+    await_top_bist(400);
+    macro_fault_armed = 0;
+    read_register(TOP_BIST_STATUS, value);
+    note($sformatf("top BIST_STATUS %h with the FIFO and both ring banks faulty", value));
+    if (macro_faults_made != 3)
+      fail($sformatf("%0d of the 3 macro words were flipped during the march", macro_faults_made));
+`else
+    note("no macro fault injectors in this build, so the faulty march is left out");
+    wait_engine_empty();
+`endif
+
+    note("clean march");
+    start_top_bist();
+    await_top_bist(400);
+    top_bist_failed = 0;
+    read_register(TOP_BIST_STATUS, value);
+    note($sformatf("top BIST_STATUS %h: top BIST passed", value));
+    check_marches();
+    final_checks();
+  endtask
diff --git a/tb/tb.mk b/tb/tb.mk
index b908ddb..5fd4ed4 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -5,6 +5,7 @@ TB_JOBS ?= 2
 TB_PERIOD ?= 1.176
 TB_RUNS := full partial idle wake core_reset core_reset_copy reg_reset reg_reset_access backpressure overflow profiles records bist coherence
 TB_RUNS += clear_rate clear_sweep clear_gated clear_idle clear_reg_reset clear_saturate clear_core_reset
+TB_RUNS += bist_trigger bist_two_triggers bist_held_copy bist_fifo bist_fault
 TB_RTL ?=
 TB_FLAGS ?=
 TB_PLUSARGS ?=
diff --git a/tb/watch/mir_bist_watch.sv b/tb/watch/mir_bist_watch.sv
new file mode 100644
index 0000000..734258f
--- /dev/null
+++ b/tb/watch/mir_bist_watch.sv
@@ -0,0 +1,102 @@
+// Top BIST watch
+`timescale 1ns/1ps
+
+// Only make's RTL build defines MIR_RTL_PROBES, because the netlist benches have no top internals.
+// MIR_NO_BIST_WATCH leaves the watch out, so that a bad design reaches the model's own checks.
+`ifdef MIR_RTL_PROBES
+`ifndef MIR_NO_BIST_WATCH
+
+// Each edge sees the values of the cycle that it ends. The march runs while running is high, and
+// BIST_STATUS is read from status.
+module mir_bist_watch (
+  input wire       clock,
+  input wire       reset_n,
+  input wire       start,
+  input wire [4:0] status,
+  input wire       running,
+  input wire       arb_valid,
+  input wire [3:0] trig_valid,
+  input wire [3:0] trig_ready,
+  input wire [7:0] fifo_count,
+  input wire [4:0] copies_held
+);
+  bit [4:0] last_status = 0;
+  bit       last_running = 0;
+  bit [3:0] last_ready = 0;
+  bit       start_taken = 0;
+  bit       live_seen = 0;
+  int       march_cycles = 0;
+
+  initial mir_tb.bist_watch_enroll();
+
+  always @(posedge clock) begin
+    if (reset_n !== 1'b1) begin
+      last_status = 0;
+      last_running = 0;
+      last_ready = 0;
+      start_taken = 0;
+      march_cycles = 0;
+    end else begin
+      // check the cycle after a start that was taken
+      if (start_taken && status !== 5'b00001)
+        mir_tb.bist_watch_fail($sformatf("%m: BIST_STATUS %b in the cycle after a start, expected 00001", status));
+
+      // bit 0 falls exactly when bit 1 rises
+      if (last_status[0] && !status[0] && !(status[1] && !last_status[1]))
+        mir_tb.bist_watch_fail($sformatf("%m: BIST_STATUS went from %b to %b, bit 1 must rise as bit 0 falls",
+                                         last_status, status));
+      if (status[1] && !last_status[1] && !(last_status[0] && !status[0]))
+        mir_tb.bist_watch_fail($sformatf("%m: BIST_STATUS went from %b to %b, bit 1 rose while bit 0 did not fall",
+                                         last_status, status));
+
+      // no grant while bit 0 is set: arb_valid follows a grant by one edge
+      if (arb_valid && last_status[0])
+        mir_tb.bist_watch_fail($sformatf("%m: a trigger was granted while BIST_STATUS bit 0 was set (BIST_STATUS %b)",
+                                         last_status));
+
+      // count words that leave a slice for the top's arbiter places while bit 0 is set
+      for (int s = 0; s < 4; s++)
+        if (trig_valid[s] && last_ready[s] && status[0])
+          mir_tb.bist_watch_held_arrival(s);
+
+      // the march must find the FIFO, the capture and the ring empty, with no granted word, reported once a march
+      if (running && !last_running) begin
+        live_seen = 0;
+        mir_tb.bist_watch_march(1, 0);
+      end
+      if (running && !live_seen && (fifo_count != 0 || copies_held != 0 || arb_valid)) begin
+        live_seen = 1;
+        mir_tb.bist_watch_fail($sformatf("%m: top BIST march %s with %0d FIFO entries, %0d copies captured or held, granted word %0d",
+                                         last_running ? "went on" : "started", fifo_count, copies_held, arb_valid));
+      end
+      if (running)
+        march_cycles++;
+      if (!running && last_running) begin
+        mir_tb.bist_watch_march(0, march_cycles);
+        march_cycles = 0;
+      end
+
+      start_taken = start && !status[0];
+      if (start && status[0])
+        mir_tb.bist_watch_ignored_start();
+      last_status = status;
+      last_running = running;
+      last_ready = trig_ready;
+    end
+  end
+endmodule
+
+bind mir_top mir_bist_watch u_bist_watch (
+  .clock       (clk),
+  .reset_n     (core_rst_n),
+  .start       (bist_start),
+  .status      (bist_status),
+  .running     (bist_running),
+  .arb_valid   (arb_valid),
+  .trig_valid  (trig_valid),
+  .trig_ready  (trig_ready),
+  .fifo_count  (fifo_count),
+  .copies_held (copies_held)
+);
+`endif
+`endif
diff --git a/tb/watch/mir_macro_fault.sv b/tb/watch/mir_macro_fault.sv
new file mode 100644
index 0000000..abe496c
--- /dev/null
+++ b/tb/watch/mir_macro_fault.sv
@@ -0,0 +1,58 @@
+// Macro word faults
+`timescale 1ns/1ps
+
+// Bound into the macro models rather than reached by hierarchical names from the bench, so that the
+// faults go in wherever the models are used, whether around the RTL or a flat netlist. Sign-off's bench
+// takes no bind into the design, so only make's RTL build and the netlist benches carry this file. While
+// mir_tb.macro_fault_armed is set, each model flips bit 0 of word MACRO_FAULT_WORD just after the
+// first write of zeros to it, which in a top BIST march is element 0. Element 1 then reads a one.
+
+module mir_fifo_fault (
+  input wire        clock,
+  input wire        write,
+  input wire [6:0]  address,
+  input wire [63:0] data
+);
+  initial mir_tb.macro_fault_enroll();
+
+  initial forever begin
+    wait (mir_tb.macro_fault_armed);
+    @(posedge clock iff (write && address == mir_tb.MACRO_FAULT_WORD && data == 0));
+    @(negedge clock);
+    fakeregfile_128x64.mem[mir_tb.MACRO_FAULT_WORD][0] = !fakeregfile_128x64.mem[mir_tb.MACRO_FAULT_WORD][0];
+    mir_tb.macro_fault_made($sformatf("%m"));
+    wait (!mir_tb.macro_fault_armed);
+  end
+endmodule
+
+module mir_ring_fault (
+  input wire         clock,
+  input wire         write,
+  input wire [7:0]   address,
+  input wire [127:0] data
+);
+  initial mir_tb.macro_fault_enroll();
+
+  initial forever begin
+    wait (mir_tb.macro_fault_armed);
+    @(posedge clock iff (write && address == mir_tb.MACRO_FAULT_WORD && data == 0));
+    @(negedge clock);
+    fakeram_256x128.mem[mir_tb.MACRO_FAULT_WORD][0] = !fakeram_256x128.mem[mir_tb.MACRO_FAULT_WORD][0];
+    mir_tb.macro_fault_made($sformatf("%m"));
+    wait (!mir_tb.macro_fault_armed);
+  end
+endmodule
+
+bind fakeregfile_128x64 mir_fifo_fault u_fault (
+  .clock   (wclk),
+  .write   (wen_in),
+  .address (waddr_in),
+  .data    (wdata_in & wmask_in)
+);
+
+bind fakeram_256x128 mir_ring_fault u_fault (
+  .clock   (clk),
+  .write   (ce_in && we_in),
+  .address (addr_in),
+  .data    (wd_in)
+);
