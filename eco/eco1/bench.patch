diff --git a/tb/mir_tb.sv b/tb/mir_tb.sv
index e761b98..4f818ad 100644
--- a/tb/mir_tb.sv
+++ b/tb/mir_tb.sv
@@ -728,6 +728,17 @@ module mir_tb;
   end
 `endif
 
+  // Clear watch reports, from make's own builds, which bind a watch into each slice
+  int clear_watch_count = 0;
+
+  function automatic void clear_watch_fail(string message);
+    fail(message);
+  endfunction
+
+  function automatic void clear_watch_seen();
+    clear_watch_count++;
+  endfunction
+
   // Register map helpers
 
   function automatic int slice_address(int s, int offset);
@@ -800,6 +811,10 @@ module mir_tb;
         record_select[s] = data & 'h13F;
         model.post_record_read(s, (data >> 8) & 1, data & 63, now_time());
       end
+      if (offset == SLICE_DROP_COUNT)
+        model.open_clear(s, CLEAR_DROPS, now_time());
+      if (offset == SLICE_SATURATION)
+        model.open_clear(s, CLEAR_SATURATIONS, now_time());
       if (offset == SLICE_BIST_CONTROL && (data & 1) && slice_bist[s] != 1) begin
         slice_bist[s] = 1;
         model.clear_records(s);
@@ -809,12 +824,14 @@ module mir_tb;
       top_bist = 1;
   endfunction
 
-  // Model side of a write at its reg_ack rise
+  // Model side of an access at its reg_ack rise. Any reg_ack also closes a
+  // clear that a register reset abandoned.
   function automatic void ack_hook(bit write, int address, int data);
     int s;
     int field;
     int index;
     int mask;
+    model.close_clears(now_time());
     if (!write)
       return;
     if (decode_config(address, s, field, index, mask))
@@ -924,14 +941,8 @@ module mir_tb;
       end
       SLICE_DROP_COUNT:
         model.note_drop_read(s, value, time_req, time_ack + 1);
-      SLICE_SATURATION: begin
-        found = 0;
-        for (int t = larger(time_req + 1, 0); t <= time_ack + 1; t++)
-          if (model.saturation_at(s, t, known) == value && known)
-            found = 1;
-        if (!found)
-          return $sformatf("slice %0d SATURATION %0d, expected %0d", s, value, model.saturations[s]);
-      end
+      SLICE_SATURATION:
+        return model.check_saturation_read(s, value, time_req, time_ack);
       SLICE_RECORD_SELECT:
         if (value != record_select[s])
           return $sformatf("slice %0d RECORD_SELECT %h, expected %h", s, value, record_select[s]);
@@ -1241,6 +1252,8 @@ module mir_tb;
       fail(message);
     note($sformatf("%0d copies checked, %0d triggers raised, %0d dropped", model.copies,
                    model.raised_triggers(), model.total_drops()));
+    if (clear_watch_count > 0)
+      note($sformatf("%0d clears decoded at the slices, each with its counter's gate open", clear_watch_count));
     if (errors > 0)
       $display("BENCH FAIL: %0d errors", errors);
     else
@@ -1487,6 +1500,8 @@ module mir_tb;
     scan_in = 0;
 
     limit_us = (test_name == "profiles") ? 80 : (test_name == "overflow" || test_name == "bist" || test_name == "records") ? 40 : 20;
+    if (test_name.substr(0, 5) == "clear_")
+      limit_us = (test_name == "clear_saturate") ? 200 : 60;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1509,7 +1524,14 @@ module mir_tb;
       "profiles",
       "records",
       "bist",
-      "coherence":
+      "coherence",
+      "clear_rate",
+      "clear_sweep",
+      "clear_gated",
+      "clear_idle",
+      "clear_reg_reset",
+      "clear_saturate",
+      "clear_core_reset":
         run_start = 1;
       default: fail({"unknown test ", test_name});
     endcase
@@ -1633,4 +1655,60 @@ module mir_tb;
     end
   end
 
+  initial begin : process_clear_rate
+    wait (run_start);
+    if (test_name == "clear_rate") begin
+      run_clear_rate();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_sweep
+    wait (run_start);
+    if (test_name == "clear_sweep") begin
+      run_clear_sweep();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_gated
+    wait (run_start);
+    if (test_name == "clear_gated") begin
+      run_clear_gated();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_idle
+    wait (run_start);
+    if (test_name == "clear_idle") begin
+      run_clear_idle();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_reg_reset
+    wait (run_start);
+    if (test_name == "clear_reg_reset") begin
+      run_clear_reg_reset();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_saturate
+    wait (run_start);
+    if (test_name == "clear_saturate") begin
+      run_clear_saturate();
+      run_done = 1;
+    end
+  end
+
+  initial begin : process_clear_core_reset
+    wait (run_start);
+    if (test_name == "clear_core_reset") begin
+      run_clear_core_reset();
+      run_done = 1;
+    end
+  end
+
 endmodule
diff --git a/tb/mir_tb_runs.svh b/tb/mir_tb_runs.svh
index 88b5d6c..1c4e6ac 100644
--- a/tb/mir_tb_runs.svh
+++ b/tb/mir_tb_runs.svh
@@ -1386,3 +1386,670 @@
     drain(1000);
     final_checks();
   endtask
+
+  // Clearing writes to DROP_COUNT and SATURATION
+
+  function automatic int count_address(int s, int kind);
+    return slice_address(s, (kind == CLEAR_DROPS) ? SLICE_DROP_COUNT : SLICE_SATURATION);
+  endfunction
+
+  function automatic string count_name(int kind);
+    return (kind == CLEAR_DROPS) ? "DROP_COUNT" : "SATURATION";
+  endfunction
+
+  // Write a random value, since any value clears
+  task automatic clear_count(int s, int kind);
+    write_register(count_address(s, kind), rng.next());
+  endtask
+
+  // Read a count, which the model checks, and compare it with a value the test expects
+  task automatic expect_count(int s, int kind, int expected);
+    int value;
+    read_register(count_address(s, kind), value);
+    if (value != expected)
+      fail($sformatf("slice %0d %s reads %0d, expected %0d", s, count_name(kind), value, expected));
+  endtask
+
+  task automatic read_count(int s, int kind, output int value);
+    read_register(count_address(s, kind), value);
+  endtask
+
+  // Queues 60 to 63 take directed events only
+  function automatic void reserve_count_queues();
+    for (int s = 0; s < SLICES; s++)
+      for (int q = 60; q < QUEUES; q++)
+        reserved[s][q] = 1;
+  endfunction
+
+  // Profile 1 fires on every enqueue and on every dequeue with a latency of 2000 ns or more
+  task automatic setup_every_trigger(int s);
+    load_profile(s, 1, 1, DEPTH_ONES, 2000, LATENCY_ONES);
+    select_profile(s, 63, 1);
+  endtask
+
+  // An enqueue and a dequeue of queue 63 in each of count cycles: two triggers a cycle
+  function automatic void trigger_pairs(int s, int t, int count);
+    schedule(s, 0, t, 63, 1, 0, count);
+    schedule(s, 1, t, 63, 0, 3000, count);
+  endfunction
+
+  // A dequeue from the empty queue 60 in each of count cycles: one saturation a cycle
+  function automatic void saturating_dequeues(int s, int t, int count);
+    schedule(s, 1, t, 60, 1, 10, count);
+  endfunction
+
+  // Stop the stream until the ring and the FIFO are full. The ring takes a copy every 40 cycles, so
+  // the trigger queue of slice s is filled again once the ring is full, and from then on every
+  // trigger of that slice is dropped.
+  task automatic fill_fifo(int s);
+    int value;
+    int t = now_time() + 2;
+    ready_hold_low = 1;
+    trigger_pairs(s, t, 300);
+    wait_time(t + 16 * 40 + 100);
+    t = now_time() + 2;
+    trigger_pairs(s, t, 20);
+    wait_time(t + 30);
+    read_register(TOP_STATUS, value);
+    if ((value & 'hF) != 'hA)
+      fail($sformatf("bench: FIFO and ring not full after the triggers of slice %0d (STATUS %h)", s, value));
+  endtask
+
+  // Counts of every slice, made nonzero, with the stream running again and every queue quiet
+  task automatic make_counts();
+    int t = now_time() + 4;
+    int value;
+    note("drops and saturations in every slice");
+    ready_hold_low = 1;
+    for (int s = 0; s < SLICES; s++)
+      trigger_pairs(s, t, 300);
+    wait_time(t + 300);
+    t = now_time() + 2;
+    for (int s = 0; s < SLICES; s++)
+      saturating_dequeues(s, t, 20 + s);
+    wait_time(t + 24);
+    for (int s = 0; s < SLICES; s++)
+      select_profile(s, 63, 0);
+    ready_hold_low = 0;
+    drain(9000);
+    for (int s = 0; s < SLICES; s++)
+      for (int kind = CLEAR_DROPS; kind <= CLEAR_SATURATIONS; kind++) begin
+        read_count(s, kind, value);
+        if (value == 0)
+          fail($sformatf("bench: slice %0d %s is 0 before its clear", s, count_name(kind)));
+      end
+  endtask
+
+  // Clear while drops are counted at full rate: two triggers a cycle in slices 0 and 1 with the
+  // stream stopped and then running, and a saturation a cycle in slices 2 and 3
+  task automatic run_clear_rate();
+    int t;
+    start_run();
+    reserve_count_queues();
+    set_all_traffic(100, 100);
+    setup_every_trigger(0);
+    setup_every_trigger(1);
+
+    note("stream stopped, two drops a cycle in slices 0 and 1, a saturation a cycle in slices 2 and 3");
+    ready_hold_low = 1;
+    t = now_time() + 4;
+    for (int s = 0; s < 2; s++)
+      trigger_pairs(s, t, 6000);
+    for (int s = 2; s < SLICES; s++)
+      saturating_dequeues(s, t, 6000);
+    wait_cycles(300);
+    for (int round = 0; round < 4; round++) begin
+      for (int s = 0; s < SLICES; s++) begin
+        check_register(count_address(s, (s < 2) ? CLEAR_DROPS : CLEAR_SATURATIONS));
+        clear_count(s, (s < 2) ? CLEAR_DROPS : CLEAR_SATURATIONS);
+        check_register(count_address(s, (s < 2) ? CLEAR_DROPS : CLEAR_SATURATIONS));
+      end
+      wait_cycles(50 + rng.below(100));
+    end
+
+    note("stream running with the FIFO still full, so that messages carry the drops since each clear");
+    ready_hold_low = 0;
+    for (int round = 0; round < 6; round++) begin
+      wait_cycles(150 + rng.below(100));
+      for (int s = 0; s < 2; s++) begin
+        clear_count(s, CLEAR_DROPS);
+        check_register(count_address(s, CLEAR_DROPS));
+      end
+      clear_count(2 + round % 2, CLEAR_SATURATIONS);
+      check_register(count_address(2 + round % 2, CLEAR_SATURATIONS));
+    end
+    while (directed.size() > 0)
+      wait_cycles(50);
+    drain(9000);
+    for (int s = 0; s < SLICES; s++)
+      check_register(count_address(s, CLEAR_SATURATIONS));
+    final_checks();
+  endtask
+
+  // One pass of an event at lead event times after the reg_clk edge before a clearing write, read
+  // back once both have settled. Returns the event's offset from the write's reg_req rise.
+  task automatic clear_pass(int s, int kind, int lead, output int offset, output int value, output int ack_offset);
+    int t;
+    int request_time;
+    int ack_time;
+    @(posedge reg_clk);
+    t = now_time() + lead;
+    if (kind == CLEAR_DROPS)
+      trigger_pairs(s, t, 1);
+    else
+      saturating_dequeues(s, t, 1);
+    clear_count(s, kind);
+    request_time = event_time(access_edge_req);
+    ack_time = event_time(access_edge_ack);
+    wait_time(larger(t, ack_time) + 12);
+    read_count(s, kind, value);
+    offset = t - request_time;
+    ack_offset = ack_time - request_time;
+  endtask
+
+  // Sweep an event across a clearing write, one event time later on each pass, until every offset
+  // from 2 before the reg_req rise to 2 after the reg_ack rise has been tried
+  task automatic sweep_clear(int s, int kind);
+    int full = (kind == CLEAR_DROPS) ? 2 : 1;
+    int offset;
+    int value;
+    int ack_offset;
+    int last_ack = 0;
+    int outcome[int];
+    int last_cleared = -1000;
+    int first_counted = 1000;
+    int passes = 0;
+    int missing;
+    for (int lead = 2; lead < 48; lead++) begin
+      clear_pass(s, kind, lead, offset, value, ack_offset);
+      outcome[offset] = value;
+      last_ack = ack_offset;
+      passes++;
+    end
+    do begin
+      missing = 1000;
+      for (int d = -2; d <= last_ack + 2; d++)
+        if (!outcome.exists(d)) begin
+          missing = d;
+          break;
+        end
+      if (missing < 1000) begin
+        clear_pass(s, kind, missing + 4 + passes % 2, offset, value, ack_offset);
+        outcome[offset] = value;
+        passes++;
+      end
+      if (passes > 120)
+        fail($sformatf("bench: offset %0d of the clear sweep not reached in %0d passes", missing, passes));
+    end while (missing < 1000);
+
+    // the model checks every pass, and the bench the two ends of the window
+    foreach (outcome[d]) begin
+      if (d <= 0 && outcome[d] != 0)
+        fail($sformatf("slice %0d %s reads %0d after an event %0d event times before the clear's reg_req rise",
+                       s, count_name(kind), outcome[d], -d));
+      if (d > last_ack && outcome[d] != full)
+        fail($sformatf("slice %0d %s reads %0d for an event %0d event times after the clear's reg_ack rise, expected %0d",
+                       s, count_name(kind), outcome[d], d - last_ack, full));
+      if (outcome[d] == 0)
+        last_cleared = larger(last_cleared, d);
+      else
+        first_counted = smaller(first_counted, d);
+      if (outcome[d] != 0 && outcome[d] != full)
+        note($sformatf("event %0d event times after reg_req split by the clear: %s reads %0d", d, count_name(kind),
+                       outcome[d]));
+    end
+    note($sformatf("slice %0d %s: %0d passes, events up to %0d event times after reg_req cleared, from %0d on counted, reg_ack at %0d",
+                   s, count_name(kind), passes, last_cleared, first_counted, last_ack));
+    if (last_cleared >= first_counted)
+      fail($sformatf("slice %0d %s: a later event was cleared after an earlier one was counted", s, count_name(kind)));
+  endtask
+
+  // A clear in the same cycle as a counted event, found by sweeping the event across the clear
+  task automatic run_clear_sweep();
+    start_run();
+    reserve_count_queues();
+    setup_every_trigger(0);
+    note("stream stopped, trigger queue of slice 0 filled");
+    fill_fifo(0);
+
+    note("a pair of drops swept across a DROP_COUNT clear, one event time later on each pass");
+    sweep_clear(0, CLEAR_DROPS);
+
+    note("stream running again");
+    ready_hold_low = 0;
+    drain(9000);
+    note("a saturation swept across a SATURATION clear");
+    sweep_clear(1, CLEAR_SATURATIONS);
+    note("a saturation swept across a SATURATION clear in the slice that dropped");
+    sweep_clear(0, CLEAR_SATURATIONS);
+    final_checks();
+  endtask
+
+  // Writes to the registers whose offsets share address bits with DROP_COUNT or SATURATION, each
+  // with a value that changes no trigger. Neither count may change.
+  task automatic other_writes(int s);
+    int offsets[22] = '{'h000, 'h003, 'h004, 'h005, 'h006, 'h007, 'h009, 'h00A, 'h011, 'h012, 'h021, 'h022,
+                        'h041, 'h042, 'h081, 'h082, 'h101, 'h102, 'h201, 'h402, 'h801, 'hC02};
+    int values[22] = '{-1, 5, -1, -1, 0, -1, -1, -1, -1, -1, -1, -1, 0, 0, 0, LATENCY_ONES, -1, -1, -1, -1, -1, -1};
+    int kept[2];
+    read_count(s, CLEAR_DROPS, kept[0]);
+    read_count(s, CLEAR_SATURATIONS, kept[1]);
+    foreach (offsets[i])
+      write_register(slice_address(s, offsets[i]), values[i]);
+    write_register(TOP_STATUS, -1);
+    write_register(TOP_SEQUENCE, -1);
+    write_register('h0001 + 'h1000 * s, -1);
+    write_register(slice_address((s + 1) % SLICES, 'h003), 7);
+    expect_count(s, CLEAR_DROPS, kept[0]);
+    expect_count(s, CLEAR_SATURATIONS, kept[1]);
+  endtask
+
+  // Clears that find their counter's branch gate shut unless the clear opens it
+  task automatic run_clear_gated();
+    int kept[2];
+    start_run();
+    reserve_count_queues();
+    for (int s = 0; s < SLICES; s++)
+      setup_every_trigger(s);
+    make_counts();
+
+    note("writes to the other registers of slice 0 and the top leave both counts of slice 0");
+    other_writes(0);
+    read_count(0, CLEAR_DROPS, kept[0]);
+    read_count(0, CLEAR_SATURATIONS, kept[1]);
+
+    note("slice 1 takes enqueues alone: SATURATION, then DROP_COUNT cleared");
+    set_traffic(1, 100, 0);
+    wait_cycles(20);
+    clear_count(1, CLEAR_SATURATIONS);
+    expect_count(1, CLEAR_SATURATIONS, 0);
+    clear_count(1, CLEAR_DROPS);
+    expect_count(1, CLEAR_DROPS, 0);
+    set_traffic(1, 0, 0);
+
+    note("slice 2 takes dequeues alone: DROP_COUNT, then SATURATION cleared");
+    set_traffic(2, 0, 100);
+    wait_cycles(20);
+    clear_count(2, CLEAR_DROPS);
+    expect_count(2, CLEAR_DROPS, 0);
+    clear_count(2, CLEAR_SATURATIONS);
+    expect_count(2, CLEAR_SATURATIONS, 0);
+    set_traffic(2, 0, 0);
+
+    note("slice 3 idle while slice 0 takes events: both counts cleared");
+    set_traffic(0, 100, 100);
+    wait_cycles(20);
+    clear_count(3, CLEAR_SATURATIONS);
+    expect_count(3, CLEAR_SATURATIONS, 0);
+    clear_count(3, CLEAR_DROPS);
+    expect_count(3, CLEAR_DROPS, 0);
+    set_traffic(0, 0, 0);
+
+    note("every slice idle: both counts of slice 0, kept through the clears of the other slices, cleared");
+    wait_cycles(40);
+    expect_count(0, CLEAR_DROPS, kept[0]);
+    expect_count(0, CLEAR_SATURATIONS, kept[1]);
+    clear_count(0, CLEAR_DROPS);
+    expect_count(0, CLEAR_DROPS, 0);
+    clear_count(0, CLEAR_SATURATIONS);
+    expect_count(0, CLEAR_SATURATIONS, 0);
+    final_checks();
+  endtask
+
+  // Clearing writes to every slice with no events, while the macro enables are counted
+  task automatic run_clear_idle();
+    start_run();
+    reserve_count_queues();
+    for (int s = 0; s < SLICES; s++)
+      setup_every_trigger(s);
+    make_counts();
+    set_all_traffic(0, 0);
+    wait_cycles(20);
+
+    note("idle");
+    note("macro enables of every slice and the top counted during the clears");
+    enable_scope_open(0, SLICES);
+    for (int s = 0; s < SLICES; s++) begin
+      clear_count(s, CLEAR_DROPS);
+      clear_count(s, CLEAR_SATURATIONS);
+      expect_count(s, CLEAR_DROPS, 0);
+      expect_count(s, CLEAR_SATURATIONS, 0);
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      clear_count(s, CLEAR_SATURATIONS);
+      clear_count(s, CLEAR_DROPS);
+    end
+    wait_cycles(100);
+    enable_scope_close();
+    enable_report("clear_idle_macro_enables", "from the note 'idle' to 100 cycles after the last clear");
+    for (int s = 0; s < SLICES; s++) begin
+      expect_count(s, CLEAR_DROPS, 0);
+      expect_count(s, CLEAR_SATURATIONS, 0);
+    end
+    final_checks();
+  endtask
+
+  // Register reset delay cycles after a clearing write rises, then a read in the first cycle after
+  // the reset. The count is either cleared or kept, and a read 100 cycles later agrees.
+  int reset_clears_performed;
+  int reset_clears_lost;
+
+  task automatic clear_reset_read(int s, int kind, int delay, int pulse);
+    int previous;
+    int value;
+    read_count(s, kind, previous);
+    if (previous == 0) begin
+      if (kind == CLEAR_DROPS)
+        trigger_pairs(s, now_time() + 2, 2);
+      else
+        saturating_dequeues(s, now_time() + 2, 3);
+      wait_cycles(12);
+      read_count(s, kind, previous);
+    end
+    raise_request(1, count_address(s, kind), rng.next());
+    repeat (delay) @(posedge reg_clk);
+    pulse_register_reset(pulse);
+    model.abandon_clear(s, kind);
+    read_count(s, kind, value);
+    if (value != 0 && value != previous)
+      fail($sformatf("slice %0d %s reads %0d after a register reset during its clear, expected 0 or %0d", s,
+                     count_name(kind), value, previous));
+    model.settle_clear(s, kind, value == 0);
+    if (value == 0)
+      reset_clears_performed++;
+    else
+      reset_clears_lost++;
+    if (value == 0)
+      note($sformatf("reset of %0d cycles %0d cycles after a %s clear request, which was performed", pulse, delay + 1,
+                     count_name(kind)));
+    else
+      note($sformatf("reset of %0d cycles %0d cycles after a %s clear request, which was not performed", pulse,
+                     delay + 1, count_name(kind)));
+    wait_cycles(100);
+    expect_count(s, kind, value);
+  endtask
+
+  // Register resets during clears, then register resets alone under traffic
+  task automatic run_clear_reg_reset();
+    int t;
+    int value;
+    int kept[2];
+    start_run();
+    reserve_count_queues();
+    setup_every_trigger(0);
+    setup_every_trigger(2);
+    note("stream stopped, trigger queues of slices 0 and 2 filled, saturations in slice 1");
+    fill_fifo(0);
+    t = now_time() + 2;
+    trigger_pairs(2, t, 20);
+    saturating_dequeues(1, t, 20);
+    wait_time(t + 24);
+
+    note("clears with no reset, read back");
+    clear_count(2, CLEAR_DROPS);
+    expect_count(2, CLEAR_DROPS, 0);
+    clear_count(1, CLEAR_SATURATIONS);
+    expect_count(1, CLEAR_SATURATIONS, 0);
+
+    // A reset in the first cycle abandons the clear and a late one does not, so the sweep must show
+    // both outcomes
+    note("register resets of one to three cycles during clears, each followed by a read in the first cycle");
+    reset_clears_performed = 0;
+    reset_clears_lost = 0;
+    for (int delay = 0; delay < 5; delay++)
+      for (int pulse = 1; pulse <= 3; pulse++) begin
+        clear_reset_read(0, CLEAR_DROPS, delay, pulse);
+        clear_reset_read(1, CLEAR_SATURATIONS, delay, pulse);
+      end
+    note($sformatf("%0d abandoned clears performed, %0d not performed", reset_clears_performed, reset_clears_lost));
+    if (reset_clears_performed == 0 || reset_clears_lost == 0)
+      fail("bench: the register resets did not give both outcomes of an abandoned clear");
+
+    note("register resets with no clear in flight, while slice 2 drops two triggers and slice 3 saturates each cycle");
+    t = now_time() + 4;
+    trigger_pairs(2, t, 3000);
+    saturating_dequeues(3, t, 3000);
+    set_traffic(1, 100, 0);
+    wait_cycles(40);
+    for (int round = 0; round < 4; round++) begin
+      read_count(2, CLEAR_DROPS, kept[0]);
+      read_count(3, CLEAR_SATURATIONS, kept[1]);
+      case (round)
+        0: reset_register(3);
+        1: begin
+          raise_request(0, count_address(2, CLEAR_DROPS), 0);
+          @(posedge reg_clk);
+          reset_register(2);
+        end
+        2: begin
+          raise_request(0, TOP_ID, 0);
+          await_ack(value);
+          reset_register(1);
+        end
+        default: begin
+          raise_request(0, count_address(3, CLEAR_SATURATIONS), 0);
+          reset_register(4);
+        end
+      endcase
+      read_count(2, CLEAR_DROPS, value);
+      if (value <= kept[0])
+        fail($sformatf("slice 2 DROP_COUNT went from %0d to %0d across a register reset", kept[0], value));
+      read_count(3, CLEAR_SATURATIONS, value);
+      if (value <= kept[1])
+        fail($sformatf("slice 3 SATURATION went from %0d to %0d across a register reset", kept[1], value));
+    end
+    while (directed.size() > 0)
+      wait_cycles(50);
+    set_traffic(1, 0, 0);
+    ready_hold_low = 0;
+    drain(9000);
+    for (int s = 0; s < SLICES; s++)
+      check_register(count_address(s, CLEAR_SATURATIONS));
+    final_checks();
+  endtask
+
+  // Drop fields of the copies of slice s from copy first on
+  function automatic void expect_drop_fields(int s, int first, int field, int count);
+    int seen = 0;
+    for (int n = first; n < model.copies; n++)
+      if (model.copy_slice[n] == s) begin
+        seen++;
+        if (model.copy_drop[n] != field)
+          fail($sformatf("copy %0d of slice %0d carries drop field %0d, expected %0d", n, s, model.copy_drop[n], field));
+      end
+    if (seen != count)
+      fail($sformatf("bench: %0d copies of slice %0d, the test expects %0d", seen, s, count));
+  endfunction
+
+  // Single depth triggers of slice s, 60 cycles apart, with the stream running
+  task automatic spaced_triggers(int s, int count);
+    int t = now_time() + 2;
+    for (int n = 0; n < count; n++)
+      enqueue_at(s, t + 60 * n, 63, 1);
+    wait_time(t + 60 * count);
+    drain(1000);
+  endtask
+
+  // Both counts to 0xFFFF by traffic, the drop count by two drops at 0xFFFE
+  task automatic run_clear_saturate();
+    int t;
+    int value;
+    int first;
+    start_run();
+    reserve_count_queues();
+    setup_every_trigger(0);
+
+    // The stream runs, so that no copy waits in the ring for longer than the model's depth history.
+    // The FIFO stays full and slice 0 keeps about one trigger in 80.
+    note("32500 cycles of two triggers in slice 0 and 65000 saturating dequeues in slice 1");
+    t = now_time() + 4;
+    trigger_pairs(0, t, 32500);
+    saturating_dequeues(1, t, 65000);
+    for (int n = 0; n < 8; n++) begin
+      wait_time(t + 8000 * (n + 1));
+      check_register(count_address(0, CLEAR_DROPS));
+      check_register(count_address(1, CLEAR_SATURATIONS));
+    end
+    wait_time(t + 65002);
+
+    note("stream stopped, both counts brought to 0xFFFE");
+    fill_fifo(0);
+    read_count(0, CLEAR_DROPS, value);
+    if (value > 'hFFFE)
+      fail($sformatf("bench: DROP_COUNT is already %0d", value));
+    if (value % 2 == 1) begin
+      enqueue_at(0, now_time() + 2, 63, 1);
+      value++;
+    end
+    t = now_time() + 3;
+    trigger_pairs(0, t, ('hFFFE - value) / 2);
+    wait_time(t + ('hFFFE - value) / 2 + 10);
+    expect_count(0, CLEAR_DROPS, 'hFFFE);
+    read_count(1, CLEAR_SATURATIONS, value);
+    t = now_time() + 2;
+    saturating_dequeues(1, t, 'hFFFE - value);
+    wait_time(t + 'hFFFE - value + 10);
+    expect_count(1, CLEAR_SATURATIONS, 'hFFFE);
+
+    note("two drops in one cycle and one saturation at 0xFFFE");
+    t = now_time() + 2;
+    trigger_pairs(0, t, 1);
+    saturating_dequeues(1, t, 1);
+    wait_time(t + 10);
+    expect_count(0, CLEAR_DROPS, 'hFFFF);
+    expect_count(1, CLEAR_SATURATIONS, 'hFFFF);
+
+    note("both counts hold at 0xFFFF");
+    t = now_time() + 2;
+    trigger_pairs(0, t, 40);
+    saturating_dequeues(1, t, 40);
+    wait_time(t + 50);
+    expect_count(0, CLEAR_DROPS, 'hFFFF);
+    expect_count(1, CLEAR_SATURATIONS, 'hFFFF);
+
+    note("stream running again; triggers queued at 0xFFFF carry drop field 0x3F");
+    ready_hold_low = 0;
+    drain(12000);
+    first = model.copies;
+    spaced_triggers(0, 4);
+    expect_drop_fields(0, first, 63, 4);
+
+    note("DROP_COUNT and SATURATION cleared; drop fields start again from 0");
+    clear_count(0, CLEAR_DROPS);
+    expect_count(0, CLEAR_DROPS, 0);
+    clear_count(1, CLEAR_SATURATIONS);
+    expect_count(1, CLEAR_SATURATIONS, 0);
+    first = model.copies;
+    spaced_triggers(0, 4);
+    expect_drop_fields(0, first, 0, 4);
+
+    note("drops after the clear, then copies with the stream running");
+    fill_fifo(0);
+    t = now_time() + 2;
+    trigger_pairs(0, t, 30);
+    wait_time(t + 40);
+    check_register(count_address(0, CLEAR_DROPS));
+    ready_hold_low = 0;
+    drain(12000);
+    spaced_triggers(0, 2);
+    t = now_time() + 2;
+    saturating_dequeues(1, t, 5);
+    wait_time(t + 10);
+    expect_count(1, CLEAR_SATURATIONS, 5);
+    final_checks();
+  endtask
+
+  // Clears across core resets
+  task automatic run_clear_core_reset();
+    int t;
+    start_run();
+    reserve_count_queues();
+    for (int s = 0; s < SLICES; s++)
+      setup_every_trigger(s);
+    make_counts();
+
+    // The counters' branch gates are shut here, since no slice has an event or a trigger waiting
+    note("core reset with every slice idle and both counts nonzero");
+    wait_cycles(40);
+    reset_core(8);
+    for (int s = 0; s < SLICES; s++) begin
+      expect_count(s, CLEAR_DROPS, 0);
+      expect_count(s, CLEAR_SATURATIONS, 0);
+    end
+
+    setup_every_trigger(0);
+    note("drops in slice 0 and saturations in slice 1 before the reset");
+    fill_fifo(0);
+    t = now_time() + 2;
+    saturating_dequeues(1, t, 30);
+    wait_time(t + 32);
+    check_register(count_address(0, CLEAR_DROPS));
+    check_register(count_address(1, CLEAR_SATURATIONS));
+    ready_hold_low = 0;
+
+    note("core reset during a SATURATION clear, then a saturation a cycle from event time 0");
+    inflight_done = 0;
+    fork
+      begin
+        reg_transfer(1, count_address(1, CLEAR_SATURATIONS), rng.next(), 0, inflight_value);
+        inflight_done = 1;
+      end
+    join_none
+    wait (access_open);
+    wait_cycles(2);
+    fork
+      begin
+        wait (in_reset);
+        wait (!in_reset);
+        saturating_dequeues(1, 0, 60);
+      end
+    join_none
+    reset_core(24);
+    wait (inflight_done);
+    wait_time(64);
+    check_register(count_address(1, CLEAR_SATURATIONS));
+    check_register(count_address(0, CLEAR_DROPS));
+
+    note("core reset during a DROP_COUNT clear");
+    inflight_done = 0;
+    fork
+      begin
+        reg_transfer(1, count_address(0, CLEAR_DROPS), rng.next(), 0, inflight_value);
+        inflight_done = 1;
+      end
+    join_none
+    wait (access_open);
+    wait_cycles(3);
+    reset_core(10);
+    wait (inflight_done);
+    check_register(count_address(0, CLEAR_DROPS));
+
+    note("core resets released across the reg_clk period, each with a clear in the first cycle after it");
+    for (int offset = 0; offset < 5; offset++) begin
+      reset_core_at(offset);
+      fork
+        begin
+          wait (!in_reset);
+          saturating_dequeues(offset % 2, -1, 30);
+        end
+      join_none
+      clear_count(offset % 2, CLEAR_SATURATIONS);
+      clear_count(offset % 2, CLEAR_DROPS);
+      wait_time(32);
+      check_register(count_address(offset % 2, CLEAR_SATURATIONS));
+      check_register(count_address(offset % 2, CLEAR_DROPS));
+    end
+
+    note("drops after the resets, a clear, and copies whose drop fields start from the reset");
+    setup_every_trigger(0);
+    fill_fifo(0);
+    clear_count(0, CLEAR_DROPS);
+    t = now_time() + 2;
+    trigger_pairs(0, t, 30);
+    wait_time(t + 40);
+    check_register(count_address(0, CLEAR_DROPS));
+    ready_hold_low = 0;
+    drain(12000);
+    spaced_triggers(0, 2);
+    final_checks();
+  endtask
diff --git a/tb/tb.mk b/tb/tb.mk
index c9bf5cb..b908ddb 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -4,8 +4,10 @@ TB_BUILD := $(BUILD)/tb
 TB_JOBS ?= 2
 TB_PERIOD ?= 1.176
 TB_RUNS := full partial idle wake core_reset core_reset_copy reg_reset reg_reset_access backpressure overflow profiles records bist coherence
+TB_RUNS += clear_rate clear_sweep clear_gated clear_idle clear_reg_reset clear_saturate clear_core_reset
 TB_RTL ?=
 TB_FLAGS ?=
+TB_PLUSARGS ?=
 TB_SOURCES := $(wildcard $(addprefix $(TB_RTL),rtl/common/*.v rtl/slice/*.v rtl/top/*.v macros/*.v) tb/cells/*.v tb/watch/*.sv tb/*.sv)
 TB_DEPENDS := $(TB_SOURCES) $(wildcard tb/*.svh model/*.sv)
 TB_BINARY := $(TB_BUILD)/obj/Vmir_tb
@@ -25,7 +27,7 @@ $(TB_BINARY): $(TB_DEPENDS)
 # Each run passes only when its last line before Verilator's own report is BENCH PASS
 $(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BINARY)
 	@echo "run $*"
-	@cd $(CURDIR) && /usr/bin/time -f "$* wall %e s" $(TB_BINARY) +test=$* +period_ns=$(TB_PERIOD) \
+	@cd $(CURDIR) && /usr/bin/time -f "$* wall %e s" $(TB_BINARY) +test=$* +period_ns=$(TB_PERIOD) $(TB_PLUSARGS) \
 		> $(TB_BUILD)/$*.log 2>&1; \
 	grep -E "^(FIGURE|BENCH|ENABLES?) " $(TB_BUILD)/$*.log; grep " wall " $(TB_BUILD)/$*.log; \
 	sed '/^- .*Verilog \$$finish/,$$d' $(TB_BUILD)/$*.log | tail -1 | grep -qx "BENCH PASS"
diff --git a/tb/watch/mir_clear_watch.sv b/tb/watch/mir_clear_watch.sv
new file mode 100644
index 0000000..cf9fa27
--- /dev/null
+++ b/tb/watch/mir_clear_watch.sv
@@ -0,0 +1,57 @@
+// Clear watch
+`timescale 1ns/1ps
+
+// Only make's RTL build defines MIR_RTL_PROBES, because the netlist benches have no slice internals.
+// MIR_NO_CLEAR_WATCH leaves the watch out, so that a bad design reaches the model's own checks.
+`ifdef MIR_RTL_PROBES
+`ifndef MIR_NO_CLEAR_WATCH
+
+// A clearing write of DROP_COUNT or SATURATION is decoded from the slice's port registers. The
+// branch gate that clocks its counter must be open in that cycle, and the counter must read at
+// most the events of that cycle at the next edge.
+module mir_clear_watch (
+  input wire        clock,
+  input wire        reset_n,
+  input wire        request,
+  input wire        write,
+  input wire [11:0] address,
+  input wire        drop_enable,
+  input wire        saturation_enable,
+  input wire [15:0] drop_count,
+  input wire [15:0] saturation_count
+);
+  bit drop_clear = 0;
+  bit saturation_clear = 0;
+
+  always @(posedge clock) begin
+    // check the counters one edge after their clears
+    if (drop_clear && drop_count > 2)
+      mir_tb.clear_watch_fail($sformatf("%m: DROP_COUNT holds %0d one edge after its clear", drop_count));
+    if (saturation_clear && saturation_count > 1)
+      mir_tb.clear_watch_fail($sformatf("%m: SATURATION holds %0d one edge after its clear", saturation_count));
+
+    // check the gates in the cycle of the clear
+    drop_clear = reset_n && request && write && address == 12'h001;
+    saturation_clear = reset_n && request && write && address == 12'h002;
+    if (drop_clear && drop_enable !== 1'b1)
+      mir_tb.clear_watch_fail($sformatf("%m: a DROP_COUNT clear met the trigger branch gate closed"));
+    if (saturation_clear && saturation_enable !== 1'b1)
+      mir_tb.clear_watch_fail($sformatf("%m: a SATURATION clear met the dequeue branch gate closed"));
+    if (drop_clear || saturation_clear)
+      mir_tb.clear_watch_seen();
+  end
+endmodule
+
+bind mir_slice mir_clear_watch u_clear_watch (
+  .clock             (clk),
+  .reset_n           (rst_n_c0),
+  .request           (cfg_req_c0),
+  .write             (cfg_write_c0),
+  .address           (cfg_addr_c0),
+  .drop_enable       (trigger_enable),
+  .saturation_enable (deq_enable),
+  .drop_count        (drop_count),
+  .saturation_count  (saturation_count)
+);
+`endif
+`endif
