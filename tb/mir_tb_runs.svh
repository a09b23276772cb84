// Okapi-MIR testbench runs

  // Handshake pieces for accesses that a reset interrupts

  task automatic raise_request(bit write, int address, int data);
    reg_wdata_next = data;
    announce_write(write, address);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    access_open = 1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_edge_req = edge_count;
    access_starts = 0;
    request_hook(write, address, data);
  endtask

  task automatic await_ack(output int value);
    int waited = 0;
    forever begin
      @(posedge reg_clk);
      #(REG_SAMPLE);
      if (reg_ack)
        break;
      if (++waited > ACK_LIMIT)
        fail("no reg_ack for an interrupted access");
    end
    access_edge_ack = edge_count;
    value = reg_rdata;
  endtask

  task automatic await_ack_low();
    int waited = 0;
    forever begin
      @(posedge reg_clk);
      #(REG_SAMPLE);
      if (!reg_ack)
        break;
      if (++waited > ACK_LIMIT)
        fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic lower_request();
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_req = 0;
    access_open = 0;
  endtask

  // The requester drops reg_req with the reset
  task automatic pulse_register_reset(int cycles);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 0;
    reg_req = 0;
    access_open = 0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1;
  endtask

  // Register reset of the given number of edges whose release comes with the
  // next request: the caller's next access raises reg_req at the same time as
  // reg_rst_n rises, the earliest that a requester on reg_clk can raise it
  task automatic pulse_register_reset_to_request(int cycles);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 0;
    reg_req = 0;
    access_open = 0;
    repeat (cycles - 1) @(posedge reg_clk);
    fork
      begin
        @(posedge reg_clk);
        #(REG_DRIVE);
        reg_rst_n = 1;
      end
    join_none
  endtask

  // After the reset the requester waits three reg_clk cycles before its
  // first access
  task automatic reset_register(int cycles);
    pulse_register_reset(cycles);
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic read_record(int s, int side, int q);
    int value;
    int polls = 0;
    write_register(slice_address(s, SLICE_RECORD_SELECT), (side << 8) | q);
    do begin
      read_register(slice_address(s, SLICE_STATUS), value);
      if (++polls > 40)
        fail($sformatf("record read of slice %0d queue %0d still pending", s, q));
    end while (value & 1);
    check_register(slice_address(s, SLICE_RECORD_LO));
    check_register(slice_address(s, SLICE_RECORD_HI));
  endtask

  task automatic check_depths(int s, int first, int last);
    for (int q = first; q <= last; q++)
      check_register(slice_address(s, SLICE_DEPTH + q));
  endtask

  // A queue emptied and refilled, so that its depth state is armed
  task automatic arm_depth(int s, int q, int target);
    set_depth(s, q, 0);
    set_depth(s, q, target);
  endtask

  function automatic int crossing_length(int s, int q, int on_level);
    return larger(on_level - model.depth[s][q], 0) + 100;
  endfunction

  task automatic check_latency(int s, int index, int limit);
    trigger_t trigger = model.triggers[s][index];
    if (trigger.status != DELIVERED)
      fail($sformatf("trigger %0d of slice %0d has no copy", index, s));
    note($sformatf("slice %0d trigger taken %0d cycles after its event", s, trigger.capture_time - trigger.event_time));
    if (trigger.capture_time - trigger.event_time > limit)
      fail($sformatf("slice %0d trigger taken %0d cycles after its event, limit %0d", s,
                     trigger.capture_time - trigger.event_time, limit));
  endtask

  function automatic void request_every(int first_slice, int slices, int start, int spacing, int count);
    for (int n = 0; n < count; n++)
      request_trigger(first_slice + n % slices, start + spacing * n, (n / slices) % 2);
  endfunction

  // Sustained load, trigger latency and copy rate
  task automatic run_full();
    int start;
    int burst_first;
    int burst_count;
    int rate;

    start_run();
    set_all_traffic(100, 100);
    note("full load on every slice, loading profiles");
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);

    note("one trigger every 40 cycles");
    start = now_time() + 4;
    request_every(0, SLICES, start, 40, 40);
    for (int n = 0; n < 8; n++) begin
      wait_cycles(150);
      check_register(TOP_STATUS);
      check_register(TOP_SEQUENCE);
      check_register(slice_address(n % SLICES, SLICE_DEPTH + 62));
    end
    wait_requests(40 * 40 + 400);
    drain(2000);

    note("burst of twelve triggers");
    burst_first = model.copies;
    start = now_time() + 4;
    for (int n = 0; n < 12; n++)
      request_trigger(n % SLICES, start + n / SLICES, (n / SLICES) % 2);
    wait_requests(400);
    drain(3000);
    burst_count = model.copies - burst_first;
    if (burst_count < 12)
      fail($sformatf("the burst gave %0d copies", burst_count));

    rate = (header_edges[model.copies - 1] - header_edges[burst_first] + burst_count - 2) / (burst_count - 1);
    $display("FIGURE mirror_cycles_per_trigger %0d", rate);
    if (model.uncontended < 10)
      fail($sformatf("only %0d uncontended triggers, too few for the latency figure", model.uncontended));
    $display("FIGURE trigger_latency_cycles %0d", model.max_latency);
    if (rate > 40)
      fail($sformatf("%0d cycles per copy while triggers wait, more than 40", rate));
    final_checks();
  endtask

  // Slice 0 at full rate, slices 1 to 3 idle
  task automatic run_partial();
    int start;
    enable_scope_open(1, SLICES - 1);
    start_run();
    note("macro enables of slices 1 to 3 counted while each slice is idle, to the end of the run");
    note("events on every slice, then on slice 0 alone");
    set_all_traffic(100, 60);
    setup_trigger_queues(0);
    for (int s = 1; s < SLICES; s++)
      set_traffic(s, 0, 0);
    set_traffic(0, 100, 100);
    wait_cycles(100);

    note("a trigger every 40 cycles in slice 0");
    start = now_time() + 4;
    request_every(0, 1, start, 40, 48);

    note("register accesses to the idle slices");
    for (int s = 1; s < SLICES; s++) begin
      check_register(slice_address(s, SLICE_STATUS));
      check_depths(s, 0, 3);
      write_register(profile_address(s, 5, FIELD_DEPTH_ON), 4242 + s);
      check_register(profile_address(s, 5, FIELD_DEPTH_ON));
      check_register(slice_address(s, SLICE_PROFILE_SELECT + 62));
      check_register(slice_address(s, SLICE_SATURATION));
    end
    wait_requests(48 * 40 + 400);
    drain(2000);
    final_checks();
    enable_report("partial_idle_slice_enables", "from the end of the reset to the end of the run");
  endtask

  // No events and no register traffic, then one copy
  task automatic run_idle();
    int t;
    int index;
    start_run();
    set_all_traffic(80, 40);
    setup_trigger_queues(2);
    set_all_traffic(0, 0);
    wait_cycles(10);

    note("idle");
    note("macro enables of every slice and the top counted until the trigger");
    enable_scope_open(0, SLICES);
    wait_cycles(1500);
    enable_scope_close();
    enable_report("idle_macro_enables", "from the note 'idle' to the note 'one trigger after the idle time'");

    note("one trigger after the idle time");
    index = model.triggers[2].size();
    t = now_time() + 2;
    enqueue_at(2, t, 62, crossing_length(2, 62, 12000));
    wait_time(t + 2);
    expect_raised(2, index + 1, "the enqueue after idle");
    drain(600);
    check_latency(2, index, 8);
    final_checks();
  endtask

  // A triggering event at each long-idle slice
  task automatic run_wake();
    int t;
    int index;
    start_run();
    set_all_traffic(80, 50);
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);
    set_all_traffic(0, 0);

    for (int s = 0; s < SLICES; s++) begin
      wait_cycles(300);
      note($sformatf("wake slice %0d", s));
      index = model.triggers[s].size();
      t = now_time() + 2;
      if (s % 2 == 0)
        enqueue_at(s, t, 62, crossing_length(s, 62, 12000));
      else
        dequeue_at(s, t, 63, 0, 6000);
      wait_time(t + 2);
      expect_raised(s, index + 1, "the waking event");
      drain(400);
      check_latency(s, index, 8);
    end
    final_checks();
  endtask

  // Core reset alone, at each phase of a register handshake
  task automatic run_core_reset();
    int value;
    int t;
    int start;

    start_run();
    set_all_traffic(100, 100);
    for (int s = 0; s < 2; s++) begin
      setup_trigger_queues(s);
      for (int q = 10; q < 14; q++)
        reserved[s][q] = 1;
    end
    note("traffic with triggers before the reset");
    t = now_time() + 4;
    for (int s = 0; s < 2; s++) begin
      enqueue_at(s, t, 13, 3000);
      enqueue_at(s, t + 1, 11, 2500);
    end
    request_every(0, 2, t + 10, 40, 8);
    wait_requests(800);
    drain(1000);

    // slice 1 idles so that its root gate closes before the reset
    set_traffic(1, 0, 0);
    start = now_time() + 4;
    request_every(0, 1, start, 40, 3);
    wait_cycles(200);

    note("core reset with a read in flight");
    inflight_done = 0;
    fork
      begin
        reg_transfer(0, profile_address(0, 1, FIELD_DEPTH_ON), 0, 0, inflight_value);
        inflight_done = 1;
      end
    join_none
    wait (access_open);
    wait_cycles(2);
    reset_core(24);

    note("events from event time 0");
    wait (!in_reset);
    for (int s = 0; s < 2; s++) begin
      enqueue_at(s, -1, 10, 1000);
      enqueue_at(s, 0, 11, 700 + s * 200);
    end
    dequeue_at(0, 0, 12, 1500, 100);
    dequeue_at(0, 1, 13, 1500, 100);
    dequeue_at(0, 2, 13, 1500, 100);
    enqueue_at(0, 3, 13, 500);
    dequeue_at(0, 3, 13, 800, 100);
    // the interrupted read is performed again on the reset registers
    wait (inflight_done);
    if (inflight_value != DEPTH_ONES)
      fail($sformatf("read interrupted by the core reset returned %h, expected the reset value %h",
                     inflight_value, DEPTH_ONES));
    wait_time(6);
    if (model.saturations[0] != 4)
      fail($sformatf("bench: %0d saturations in slice 0, the test expects 4", model.saturations[0]));
    check_depths(0, 10, 13);
    check_depths(1, 10, 11);
    check_register(slice_address(0, SLICE_SATURATION));
    read_record(1, 0, 11);
    read_record(1, 0, 62);
    read_record(1, 1, 63);

    note("copies after the reset");
    setup_trigger_queues(0);
    set_traffic(1, 100, 100);
    request_every(0, 1, now_time() + 4, 40, 4);
    wait_requests(400);
    drain(1000);

    note("core reset with reg_ack high, and a request during the reset");
    raise_request(0, TOP_ID, 0);
    await_ack(value);
    if (value != ENGINE_ID)
      fail($sformatf("ID reads %h", value));
    fork
      reset_core(100);
    join_none
    repeat (8) @(posedge reg_clk);
    lower_request();
    await_ack_low();
    if (rst_n)
      fail("bench: the core reset ended before the request");
    write_register(profile_address(0, 1, FIELD_DEPTH_ON), 12000);
    check_register(profile_address(0, 1, FIELD_DEPTH_ON));
    check_register(profile_address(0, 1, FIELD_DEPTH_OFF));

    note("core reset after reg_req fell, then an access in the first cycle after it");
    raise_request(0, slice_address(2, SLICE_STATUS), 0);
    await_ack(value);
    #(REG_DRIVE - REG_SAMPLE);
    reg_req = 0;
    access_open = 0;
    fork
      await_ack_low();
      reset_core(20);
    join
    write_register(profile_address(0, 1, FIELD_DEPTH_ON), 12000);
    check_register(profile_address(0, 1, FIELD_DEPTH_ON));
    check_register(profile_address(0, 1, FIELD_DEPTH_OFF));
    setup_trigger_queues(0);
    request_every(0, 1, now_time() + 4, 40, 4);
    wait_requests(400);
    drain(1000);
    final_checks();
  endtask

  // Reset the core in the middle of a copy of a burst, while the rest of the
  // burst waits in the FIFO
  task automatic cut_copy(bit stalled);
    int first = model.copies;
    int start = now_time() + 4;
    int waited = 0;
    int value;
    int entries;

    for (int n = 0; n < 16; n++)
      request_trigger(n % SLICES, start + n / SLICES, (n / SLICES) % 2);
    wait_requests(400);
    while (model.copies < first + 2) begin
      @(posedge clk);
      if (++waited > 400)
        fail("bench: the burst gave no second copy");
    end

    // check that triggers wait in the FIFO
    read_register(TOP_STATUS, value);
    entries = (value >> 8) & 'hFF;
    note($sformatf("%0d triggers wait in the FIFO", entries));
    if (entries < 4)
      fail($sformatf("bench: %0d triggers in the FIFO before the reset, the test needs 4", entries));

    // wait for beat 4 of a copy
    waited = 0;
    while (beat_index != 4) begin
      @(posedge clk);
      if (++waited > 200)
        fail("bench: no copy reached beat 4");
    end
    if (stalled) begin
      ready_hold_low = 1;
      waited = 0;
      while (!held_valid) begin
        @(posedge clk);
        if (++waited > 40)
          fail("bench: no beat stalled");
      end
      note("core reset with beat 5 stalled");
    end else
      note("core reset while the copy streams");
    reset_core(8);
    ready_hold_low = 0;
  endtask

  // Raise a write on the first reg_clk edge after rst_n rises, drive events at
  // event times -1 and 0, and read both back
  task automatic access_after_core_reset(int s, int length);
    fork
      begin
        wait (!in_reset);
        enqueue_at(s, -1, 11, 1000);
        enqueue_at(s, 0, 11, length);
      end
    join_none
    write_register(profile_address(s, 1, FIELD_DEPTH_ON), 12000);
    check_register(profile_address(s, 1, FIELD_DEPTH_ON));
    check_register(slice_address(s, SLICE_DEPTH + 11));
  endtask

  // Hold rst_n low for six edges or more, and release it at the first core
  // edge whose drive time lies offset to offset + 1 ns after a reg_clk rise
  task automatic reset_core_at(realtime offset);
    realtime since;
    int waited = 0;
    @(posedge clk);
    #(drive_delay);
    rst_n = 0;
    repeat (6) @(posedge clk);
    forever begin
      since = $realtime + drive_delay - (REG_PHASE + REG_HALF);
      since -= 2.0 * REG_HALF * $floor(since / (2.0 * REG_HALF));
      if (since >= offset && since < offset + 1.0)
        break;
      @(posedge clk);
      if (++waited > 100)
        fail($sformatf("bench: no core edge %0.1f ns after a reg_clk rise", offset));
    end
    #(drive_delay);
    rst_n = 1;
    reset_count++;
    note($sformatf("rst_n rises %0.2f ns after a reg_clk rise", since));
  endtask

  task automatic copies_after_reset(int count);
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);
    request_every(0, SLICES, now_time() + 4, 40, count);
    wait_requests(40 * count + 400);
    drain(2000);
    note($sformatf("%0d copies checked since the reset", model.copies));
  endtask

  // Core reset alone while a copy streams, triggers wait in the FIFO and
  // events flow
  task automatic run_core_reset_copy();
    int t;

    start_run();
    set_all_traffic(100, 100);
    for (int s = 0; s < SLICES; s++) begin
      setup_trigger_queues(s);
      for (int q = 10; q < 14; q++)
        reserved[s][q] = 1;
    end

    note("bytes in slice 2 queues 12 and 13 before the reset");
    t = now_time() + 4;
    enqueue_at(2, t, 13, 3000);
    enqueue_at(2, t + 1, 12, 2000);
    wait_time(t + 2);

    cut_copy(0);

    note("events at event time 0 and a write in the first reg_clk cycle after the reset");
    fork
      begin
        wait (!in_reset);
        enqueue_at(0, -1, 11, 1000);
        enqueue_at(0, 0, 11, 700);
        dequeue_at(2, 0, 13, 1500, 100);
        dequeue_at(2, 1, 13, 1000, 100);
        dequeue_at(2, 2, 12, 2500, 100);
        enqueue_at(2, 2, 13, 500);
        dequeue_at(2, 3, 13, 200, 100);
      end
    join_none
    write_register(profile_address(0, 1, FIELD_DEPTH_ON), 12000);

    // FIFO and ring are empty, and no profile is selected yet
    expect_top_status = 'h5;
    check_register(TOP_STATUS);
    expect_top_status = -1;
    check_register(TOP_SEQUENCE);
    check_register(profile_address(0, 1, FIELD_DEPTH_ON));
    check_register(profile_address(0, 1, FIELD_DEPTH_OFF));
    wait_time(5);
    if (model.saturations[2] != 3)
      fail($sformatf("bench: %0d saturations in slice 2, the test expects 3", model.saturations[2]));
    check_depths(0, 11, 11);
    check_depths(2, 12, 13);
    check_register(slice_address(2, SLICE_SATURATION));

    note("copies after the reset");
    copies_after_reset(8);
    if (cut_copies != 1)
      fail($sformatf("%0d copies dropped as cut after the first reset, expected 1", cut_copies));

    cut_copy(1);
    access_after_core_reset(1, 900);
    note("copies after the reset");
    copies_after_reset(8);
    if (cut_copies != 2)
      fail($sformatf("%0d copies dropped as cut after the second reset, expected 2", cut_copies));

    note("core resets released across the reg_clk period, each with accesses in the first cycle after it");
    for (int offset = 0; offset < 5; offset++) begin
      reset_core_at(offset);
      access_after_core_reset(offset % SLICES, 100 * (offset + 1));
    end

    note("copies after the last reset");
    copies_after_reset(12);
    note($sformatf("%0d copies cut by a reset and dropped", cut_copies));
    final_checks();
  endtask

  // Register reset alone, with traffic going on
  task automatic run_reg_reset();
    int value;
    start_run();
    set_all_traffic(100, 100);
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);
    request_every(0, SLICES, now_time() + 4, 40, 40);

    note("register reset with a write in flight");
    raise_request(1, profile_address(0, 1, FIELD_DEPTH_ON), 11000);
    repeat (2) @(posedge reg_clk);
    reset_register(6);
    reg_transfer(0, profile_address(0, 1, FIELD_DEPTH_ON), 0, 0, value);
    if (value != 12000 && value != 11000)
      fail($sformatf("DEPTH_ON reads %0d after the abandoned write", value));
    model.settle_write(0, FIELD_DEPTH_ON, 1, value == 11000);
    note($sformatf("the abandoned write was %s", (value == 11000) ? "performed" : "not performed"));
    wait_cycles(200);

    note("register reset with reg_ack high");
    raise_request(0, TOP_ID, 0);
    await_ack(value);
    reset_register(4);
    check_register(slice_address(3, SLICE_STATUS));
    wait_cycles(200);

    note("register reset while a slice access is in flight");
    raise_request(0, slice_address(2, SLICE_DEPTH + 5), 0);
    @(posedge reg_clk);
    reset_register(5);
    write_register(profile_address(2, 1, FIELD_DEPTH_OFF), 3500);
    check_register(profile_address(2, 1, FIELD_DEPTH_OFF));
    wait_cycles(200);

    note("register reset with no access");
    reset_register(3);
    check_register(TOP_TIME_LO);
    check_register(TOP_TIME_HI);
    check_register(slice_address(1, SLICE_RECORD_SELECT));

    wait_requests(40 * 40 + 400);
    drain(2000);
    final_checks();
  endtask

  // Register reset of pulse reg_clk cycles, delay cycles after a write
  // request, then a read of that register in the first cycle after the reset.
  // The read may show the abandoned write or not, and a read 100 cycles later
  // must agree, because the write is performed at most once.
  task automatic write_reset_read(int delay, int pulse);
    int value;
    int data = 11000 + 10 * pulse + delay;
    string outcome;
    raise_request(1, profile_address(0, 1, FIELD_DEPTH_ON), data);
    repeat (delay) @(posedge reg_clk);
    pulse_register_reset(pulse);
    read_register(profile_address(0, 1, FIELD_DEPTH_ON), value);
    model.settle_write(0, FIELD_DEPTH_ON, 1, value == data);
    outcome = (value == data) ? "performed" : "not performed";
    note($sformatf("reset of %0d cycles %0d cycles after the write request, which was %s", pulse, delay + 1, outcome));
    wait_cycles(100);
    check_register(profile_address(0, 1, FIELD_DEPTH_ON));
  endtask

  // Register reset during a write, then a write of the same register in the
  // first cycle, which must stand. No queue selects profile 2, so the
  // abandoned write cannot change an event, and the model may take it as
  // performed.
  task automatic write_reset_write(int delay, int pulse);
    raise_request(1, profile_address(1, 2, FIELD_DEPTH_ON), 11000 + 10 * pulse + delay);
    repeat (delay) @(posedge reg_clk);
    pulse_register_reset(pulse);
    model.settle_write(1, FIELD_DEPTH_ON, 2, 1);
    write_register(profile_address(1, 2, FIELD_DEPTH_ON), 9000 + 10 * pulse + delay);
    check_register(profile_address(1, 2, FIELD_DEPTH_ON));
    wait_cycles(100);
    check_register(profile_address(1, 2, FIELD_DEPTH_ON));
  endtask

  // Register reset during a slice read, then a read of ID in the first cycle,
  // which must not return the abandoned read's data
  task automatic read_reset_read(int delay, int pulse);
    raise_request(0, slice_address(2, SLICE_DEPTH + 62), 0);
    repeat (delay) @(posedge reg_clk);
    pulse_register_reset(pulse);
    check_register(TOP_ID);
  endtask

  // Register reset with reg_ack high, then a record read in the first cycle
  task automatic acked_reset_record(int pulse);
    int value;
    raise_request(0, slice_address(3, SLICE_DEPTH + 63), 0);
    await_ack(value);
    pulse_register_reset(pulse);
    read_record(3, 1, 63);
  endtask

  // Register reset with no access open or during a write, released together
  // with the rise of a write's request, which must be performed once and stand
  task automatic reset_to_request(int pulse, bit during);
    if (during)
      raise_request(1, profile_address(1, 2, FIELD_DEPTH_ON), 12000 + 10 * pulse);
    pulse_register_reset_to_request(pulse);
    if (during)
      model.settle_write(1, FIELD_DEPTH_ON, 2, 1);
    write_register(profile_address(1, 2, FIELD_DEPTH_ON), 13000 + 10 * pulse + during);
    check_register(profile_address(1, 2, FIELD_DEPTH_ON));
  endtask

  // Register reset alone during register accesses, each followed by an access
  // in the first reg_clk cycle after it
  task automatic run_reg_reset_access();
    int copies_before;

    start_run();
    set_all_traffic(100, 100);
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);
    request_every(0, SLICES, now_time() + 4, 40, 60);
    copies_before = model.copies;

    note("register resets of 2 to 4 cycles during accesses, each followed by an access in the first cycle");
    for (int delay = 0; delay < 5; delay++) begin
      write_reset_read(delay, 2 + delay % 3);
      write_reset_write(delay, 4 - delay % 3);
      read_reset_read(delay, 2 + (delay + 1) % 3);
    end
    acked_reset_record(3);

    // The interface gives no least width for reg_rst_n, so one cycle is allowed
    note("register resets of one cycle during accesses, each followed by an access in the first cycle");
    for (int delay = 0; delay < 5; delay++) begin
      write_reset_read(delay, 1);
      write_reset_write(delay, 1);
      read_reset_read(delay, 1);
    end
    acked_reset_record(1);

    note("register resets of one to three cycles released with the next request, with no access open and during a write");
    for (int pulse = 1; pulse <= 3; pulse++) begin
      reset_to_request(pulse, 0);
      reset_to_request(pulse, 1);
    end

    if (model.copies == copies_before)
      fail("bench: no copy was sent while the register port was reset");
    wait_requests(60 * 40 + 400);
    drain(2000);
    final_checks();
  endtask

  // Stream back-pressure, long gaps and random stalls
  task automatic run_backpressure();
    int start;
    start_run();
    set_all_traffic(100, 100);
    for (int s = 0; s < SLICES; s++)
      setup_trigger_queues(s);

    note("random stalls and long mir_ready gaps");
    ready_percent = 70;
    start = now_time() + 4;
    request_every(0, SLICES, start, 40, 48);
    for (int n = 0; n < 5; n++)
      for (int s = 0; s < SLICES; s++)
        request_trigger(s, start + 300 + 400 * n, n % 2);
    fork
      begin
        for (int n = 0; n < 10; n++) begin
          wait_cycles(150 + rng.below(100));
          ready_low_until = edge_count + 17 + rng.below(50);
        end
      end
    join_none
    wait_requests(48 * 40 + 800);
    wait_cycles(300);
    ready_percent = 100;
    drain(4000);
    final_checks();
  endtask

  // Ring full, FIFO full and dropped triggers
  task automatic run_overflow();
    int start;
    start_run();
    set_all_traffic(100, 100);
    note("profile that triggers on every enqueue and dequeue of queue 63");
    for (int s = 0; s < SLICES; s++) begin
      load_profile(s, 1, 1, DEPTH_ONES, 2000, LATENCY_ONES);
      select_profile(s, 63, 1);
    end

    note("stream stopped, triggers at full rate");
    ready_hold_low = 1;
    start = now_time() + 4;
    for (int n = 0; n < 100; n++)
      for (int s = 0; s < SLICES; s++)
        request_trigger(s, start + 2 * n, n % 2);
    wait_requests(1000);
    wait_cycles(16 * 40);

    note("ring and FIFO full");
    expect_top_status = 'h0010_800A;
    check_register(TOP_STATUS);
    expect_top_status = -1;
    for (int s = 0; s < SLICES; s++)
      check_register(slice_address(s, SLICE_DROP_COUNT));

    note("stream running again");
    ready_hold_low = 0;
    drain(9000);
    for (int s = 0; s < SLICES; s++)
      check_register(slice_address(s, SLICE_DROP_COUNT));
    expect_top_status = 'h5;
    check_register(TOP_STATUS);
    expect_top_status = -1;
    check_register(TOP_SEQUENCE);
    if (model.total_drops() == 0 && model.waiting_triggers() == 0)
      fail("no trigger was dropped");
  endtask

  // Thresholds, hysteresis and configuration writes during traffic
  task automatic run_profiles();
    int t;
    int unlisted_offsets[8] = '{'h0A0, 'h0C3, 'h0FC, 'h007, 'h03F, 'h0FF, 'h140, 'hFFF};
    int unlisted_addresses[7] = '{'h005, 'h00A, 'hFFF, 'h1000, 'h3FFF, 'h8000, 'hFFFF};

    start_run();
    set_all_traffic(100, 100);
    for (int q = 20; q < 24; q++)
      reserved[1][q] = 1;

    note("depth above a level that is still disabled");
    set_depth(1, 20, 30000);
    set_depth(1, 22, 19000);
    expect_raised(1, 0, "disabled profiles");

    note("profile 3 loaded after traffic started");
    load_profile(1, 3, 20000, 5000, 7000, 2000);
    for (int q = 20; q < 23; q++)
      select_profile(1, q, 3);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 100);
    enqueue_at(1, t + 3, 20, 100);
    wait_time(t + 5);
    expect_raised(1, 1, "the first crossing after loading");

    note("re-arm at the off level, trigger at the on level");
    set_depth(1, 20, 5000);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 15000);
    wait_time(t + 2);
    expect_raised(1, 2, "re-arm at depth off");
    set_depth(1, 20, 5001);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 15000);
    wait_time(t + 2);
    expect_raised(1, 2, "depth one above depth off");
    set_depth(1, 20, 4999);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 1);
    enqueue_at(1, t + 1, 20, 14999);
    enqueue_at(1, t + 2, 20, 1);
    wait_time(t + 4);
    expect_raised(1, 3, "one byte below and at depth on");

    note("latency hysteresis");
    t = now_time() + 2;
    dequeue_at(1, t, 21, 0, 6999);
    dequeue_at(1, t + 1, 21, 0, 7000);
    dequeue_at(1, t + 2, 21, 0, 7000);
    dequeue_at(1, t + 3, 21, 0, 2001);
    dequeue_at(1, t + 4, 21, 0, 9000);
    dequeue_at(1, t + 5, 21, 0, 2000);
    dequeue_at(1, t + 6, 21, 0, 7000);
    wait_time(t + 8);
    expect_raised(1, 5, "latency levels");

    note("depth on set to all ones and back");
    set_depth(1, 20, 1000);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 100);
    wait_time(t + 2);
    write_register(profile_address(1, 3, FIELD_DEPTH_ON), DEPTH_ONES);
    set_depth(1, 20, 33100);
    expect_raised(1, 5, "a disabled depth level");
    write_register(profile_address(1, 3, FIELD_DEPTH_ON), 20000);
    t = now_time() + 2;
    enqueue_at(1, t, 20, 10);
    wait_time(t + 2);
    expect_raised(1, 6, "the level enabled again");

    note("profile select beyond the profiles");
    select_profile(1, 21, PROFILES + 9);
    t = now_time() + 2;
    dequeue_at(1, t, 21, 0, 9000);
    dequeue_at(1, t + 1, 21, 0, 0);
    wait_time(t + 3);
    expect_raised(1, 6, "a select beyond the profiles");
    select_profile(1, 21, 3);
    t = now_time() + 2;
    dequeue_at(1, t, 21, 0, 9000);
    wait_time(t + 2);
    expect_raised(1, 7, "the select restored");

    note("events just before a write and just after it");
    @(posedge reg_clk);
    enqueue_at(1, now_time() + 2, 22, 600);
    write_register(profile_address(1, 3, FIELD_DEPTH_ON), 19500);
    expect_raised(1, 7, "the event before the write");
    t = now_time() + 2;
    enqueue_at(1, t, 22, 1);
    wait_time(t + 2);
    expect_raised(1, 8, "the event after the write");

    note("writes during traffic on slice 2");
    load_profile(2, 2, 15000, 4000, 6000, 1500);
    load_profile(2, 5, 9000, 1000, 3000, 500);
    for (int q = 40; q < 48; q++)
      select_profile(2, q, 2);
    request_every(2, 1, now_time() + 4, 50, 16);
    for (int n = 0; n < 3; n++) begin
      load_profile(2, 2, 14000 + 500 * n, 3000 + 300 * n, 5500 + 100 * n, 1200 + 100 * n);
      for (int q = 44; q < 48; q++)
        select_profile(2, q, (n % 2 == 0) ? 5 : 2);
    end
    wait_requests(2000);

    note("read back and unused bits");
    write_register(profile_address(3, 4, FIELD_DEPTH_OFF), -1);
    write_register(profile_address(3, 4, FIELD_LATENCY_OFF), -1);
    write_register(slice_address(3, SLICE_PROFILE_SELECT + 50), -1);
    check_register(profile_address(3, 4, FIELD_DEPTH_OFF));
    check_register(profile_address(3, 4, FIELD_LATENCY_OFF));
    check_register(slice_address(3, SLICE_PROFILE_SELECT + 50));
    for (int field = FIELD_DEPTH_ON; field <= FIELD_LATENCY_OFF; field++) begin
      check_register(profile_address(1, 3, field));
      check_register(profile_address(2, 2, field));
      check_register(profile_address(2, 5, field));
    end
    for (int q = 20; q < 23; q++)
      check_register(slice_address(1, SLICE_PROFILE_SELECT + q));

    note("profiles beyond NUM_PROFILES and unlisted addresses");
    foreach (unlisted_offsets[i]) begin
      write_register(slice_address(1, unlisted_offsets[i]), 1234);
      check_register(slice_address(1, unlisted_offsets[i]));
    end
    foreach (unlisted_addresses[i]) begin
      write_register(unlisted_addresses[i], -1);
      check_register(unlisted_addresses[i]);
    end
    check_register(profile_address(1, 0, FIELD_DEPTH_ON));
    check_register(profile_address(1, 0, FIELD_LATENCY_ON));
    wait_cycles(200);
    drain(3000);

    note("every select and profile level written and read back");
    set_all_traffic(0, 0);
    wait_cycles(10);
    for (int n = 0; n < SLICES; n++)
      for (int q = 0; q < QUEUES; q++)
        write_register(slice_address(n, SLICE_PROFILE_SELECT + q), (7 * n + q) % 32);
    for (int n = 0; n < SLICES; n++)
      for (int profile = 0; profile < PROFILES; profile++)
        for (int field = FIELD_DEPTH_ON; field <= FIELD_LATENCY_OFF; field++)
          write_register(profile_address(n, profile, field), level_pattern(n, profile, field));

    // Read the selects only after the level writes, whose offsets share the
    // low six address bits with selects 0 to 31
    for (int n = 0; n < SLICES; n++)
      for (int q = 0; q < QUEUES; q++)
        check_register(slice_address(n, SLICE_PROFILE_SELECT + q));
    for (int n = 0; n < SLICES; n++)
      for (int profile = 0; profile < PROFILES; profile++)
        for (int field = FIELD_DEPTH_ON; field <= FIELD_LATENCY_OFF; field++)
          check_register(profile_address(n, profile, field));

    note("profiles beyond NUM_PROFILES in every slice");
    for (int n = 0; n < SLICES; n++)
      for (int profile = PROFILES; profile < 32; profile += 8)
        for (int field = FIELD_DEPTH_ON; field <= FIELD_LATENCY_OFF; field++) begin
          write_register(profile_address(n, profile, field), level_pattern(n, profile, field));
          check_register(profile_address(n, profile, field));
        end
    final_checks();
  endtask

  // A different bit pattern in every level register, so that address and bit faults show
  function automatic int level_pattern(int s, int profile, int field);
    int value = 'h5A5A5A ^ (s << 21) ^ (profile << 13) ^ (field << 9) ^ (profile * 'h1111) ^ ((s + field) * 'h33);
    if ((profile + field + s) % 2 == 1)
      value = ~value;
    return value;
  endfunction

  // Record, DEPTH and SATURATION reads
  task automatic run_records();
    int t;
    int value;

    start_run();
    set_traffic(0, 100, 100);
    set_traffic(1, 100, 100);
    set_traffic(2, 100, 100);
    set_traffic(3, 100, 100);
    for (int n = 0; n < SLICES; n++)
      reserved[n][5] = 1;
    reserved[1][3] = 1;
    reserved[2][7] = 1;

    note("queue 5 of slice 0 gets two events, then none");
    t = now_time() + 2;
    enqueue_at(0, t, 5, 1234);
    dequeue_at(0, t + 1, 5, 234, 777);
    schedule(2, 0, t, 7, 16383, 0, 1030);
    wait_time(t + 4);

    note("record reads under full load");
    read_record(0, 0, 9);
    read_record(0, 1, 9);
    read_record(1, 0, 33);
    read_record(1, 1, 40);
    read_record(2, 0, 7);
    read_record(2, 1, 12);
    read_record(3, 0, 20);
    read_record(3, 1, 21);

    note("record of a queue with no events under load stays pending");
    write_register(slice_address(0, SLICE_RECORD_SELECT), 5);
    for (int n = 0; n < 4; n++) begin
      read_register(slice_address(0, SLICE_STATUS), value);
      if (!value[0])
        fail("record read of a queue with no events was captured under full load");
      check_register(TOP_ID);
      check_register(slice_address(0, SLICE_DEPTH + 9));
      check_register(slice_address(1, SLICE_SATURATION));
      check_register(slice_address(0, SLICE_RECORD_SELECT));
    end

    note("a new RECORD_SELECT write replaces it");
    read_record(0, 0, 9);

    note("the same in every slice");
    for (int n = 1; n < SLICES; n++) begin
      write_register(slice_address(n, SLICE_RECORD_SELECT), 5);
      read_register(slice_address(n, SLICE_STATUS), value);
      if (!value[0])
        fail($sformatf("slice %0d captured the record of a queue with no events under full load", n));
      read_record(n, 0, 9 + n);
    end

    note("pending read captured when the enqueue side goes idle");
    write_register(slice_address(0, SLICE_RECORD_SELECT), 5);
    check_register(slice_address(0, SLICE_STATUS));
    set_traffic(0, 0, 100);
    wait_cycles(20);
    check_register(slice_address(0, SLICE_STATUS));
    check_register(slice_address(0, SLICE_RECORD_LO));
    check_register(slice_address(0, SLICE_RECORD_HI));
    set_traffic(0, 0, 0);
    wait_cycles(4);
    read_record(0, 1, 5);
    set_traffic(0, 100, 100);

    note("record reads at idle");
    set_traffic(3, 0, 0);
    wait_cycles(30);
    for (int q = 0; q < 4; q++) begin
      read_record(3, 0, q * 16 + 1);
      read_record(3, 1, q * 16 + 2);
    end
    check_depths(3, 0, 7);

    note("saturations and depth reads under load");
    check_register(slice_address(1, SLICE_SATURATION));
    t = now_time() + 2;
    for (int n = 0; n < 5; n++)
      dequeue_at(1, t + 2 * n, 3, 100, 10);
    check_register(slice_address(1, SLICE_SATURATION));
    wait_time(t + 12);
    check_register(slice_address(1, SLICE_SATURATION));
    check_depths(0, 8, 11);
    check_depths(1, 2, 4);

    note("depth and enqueued count wrap at 2^24");
    while (directed.size() > 0)
      wait_cycles(50);
    set_traffic(2, 0, 100);
    wait_cycles(4);
    check_register(slice_address(2, SLICE_DEPTH + 7));
    read_record(2, 0, 7);

    note("record reads of every slice at idle");
    set_all_traffic(0, 0);
    wait_cycles(10);
    for (int n = 0; n < SLICES; n++) begin
      read_record(n, 0, 9 + n);
      read_record(n, 1, 12 + n);
      check_depths(n, 9 + n, 9 + n);
      check_depths(n, 12 + n, 12 + n);
    end

    // Every queue is armed and on profile 0 here, so with these levels almost
    // any event would fire. A record read is no event and changes no record.
    note("record reads with every queue armed and over its on levels");
    for (int n = 0; n < SLICES; n++) begin
      write_register(profile_address(n, 0, FIELD_DEPTH_ON), 1);
      write_register(profile_address(n, 0, FIELD_LATENCY_ON), 1);
      for (int group = 0; group < 3; group++) begin
        read_record(n, 0, 9 + n + 16 * group);
        read_record(n, 1, 12 + n + 16 * group);
      end
      check_depths(n, 9 + n, 9 + n);
      check_depths(n, 12 + n, 12 + n);
      write_register(profile_address(n, 0, FIELD_DEPTH_ON), DEPTH_ONES);
      write_register(profile_address(n, 0, FIELD_LATENCY_ON), LATENCY_ONES);
    end

    // The enqueue side of every slice is busy except for one cycle in 32, and
    // the selected queue takes an enqueue just after that cycle. A capture that
    // misses the free cycle then holds one more event than the record allows,
    // whenever the free cycle falls after reg_ack.
    note("record reads with one free enqueue cycle in 32");
    pattern_running = 1;
    fork
      free_slot_pattern();
    join_none
    wait_cycles(40);
    for (int round = 0; round < 8; round++)
      for (int n = 0; n < SLICES; n++)
        read_record(n, 0, 20 + n);
    pattern_running = 0;
    while (directed.size() > 0)
      wait_cycles(50);

    note("over 2048 saturating dequeues in every slice");
    t = now_time() + 2;
    for (int n = 0; n < SLICES; n++)
      schedule(n, 1, t, 60, 16000, 10, 2100);
    wait_time(t + 2101);
    for (int n = 0; n < SLICES; n++)
      check_register(slice_address(n, SLICE_SATURATION));

    set_all_traffic(100, 100);
    wait_cycles(100);
    drain(2000);
    final_checks();
  endtask

  // Enqueue pattern with one free cycle in 32
  bit pattern_running;

  task automatic free_slot_pattern();
    int start = now_time() + 4;
    while (pattern_running) begin
      for (int n = 0; n < SLICES; n++) begin
        enqueue_at(n, start + 1, 20 + n, 100);
        schedule(n, 0, start + 2, 50, 10, 0, 30);
      end
      wait_time(start + 16);
      start += 32;
    end
  endtask

  // Memory BIST on all eleven macros, then traffic
  task automatic run_bist();
    int value;
    int polls;
    int t[SLICES];

    start_run();
    set_all_traffic(100, 100);
    setup_trigger_queues(0);
    setup_trigger_queues(1);
    request_every(0, 2, now_time() + 4, 40, 4);
    wait_requests(400);

    note("traffic stopped, every queue emptied");
    set_all_traffic(0, 0);
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++)
      t[s] = now_time() + 2;
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < QUEUES; q++)
        for (int remaining = model.depth[s][q]; remaining > 0; remaining -= 16000) begin
          dequeue_at(s, t[s], q, smaller(remaining, 16000), 100);
          t[s]++;
        end
    for (int s = 0; s < SLICES; s++)
      wait_time(t[s] + 2);
    drain(1000);
    check_depths(0, 60, 63);

    note("memory BIST on every slice and the top");
    for (int s = 0; s < SLICES; s++)
      write_register(slice_address(s, SLICE_BIST_CONTROL), 1);
    write_register(TOP_BIST_CONTROL, 1);
    write_register(slice_address(0, SLICE_BIST_CONTROL), 1);
    check_register(TOP_ID);
    for (int s = 0; s < SLICES; s++) begin
      polls = 0;
      do begin
        read_register(slice_address(s, SLICE_STATUS), value);
        if (++polls > 400)
          fail($sformatf("slice %0d BIST does not end", s));
      end while (!value[2]);
      slice_bist[s] = 2;
      note($sformatf("slice %0d BIST passed", s));
    end
    polls = 0;
    do begin
      read_register(TOP_BIST_STATUS, value);
      if (++polls > 400)
        fail("top BIST does not end");
    end while (!value[1]);
    top_bist = 2;
    note("top BIST passed");
    check_register(TOP_BIST_STATUS);

    note("records read zero after BIST");
    read_record(0, 0, 62);
    read_record(0, 1, 63);
    read_record(1, 0, 63);

    note("traffic after BIST");
    set_all_traffic(100, 100);
    request_every(0, 2, now_time() + 4, 40, 12);
    wait_requests(12 * 40 + 400);
    drain(2000);
    final_checks();
  endtask

  // Same-queue events in and across the pipelines, and trigger arbitration
  task automatic run_coherence();
    int record_queues[9] = '{30, 31, 32, 33, 34, 34, 35, 36, 36};
    int record_sides[9] = '{0, 0, 1, 1, 0, 1, 0, 0, 1};
    int t;
    int raised;
    int first_copy;
    int expected_order[$];

    start_run();
    set_all_traffic(50, 50);
    for (int s = 0; s < SLICES; s++)
      for (int q = 30; q < 46; q++)
        reserved[s][q] = 1;
    load_profile(0, 1, 10000, 2000, 5000, 1000);
    for (int q = 30; q < 36; q++)
      select_profile(0, q, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s > 0) begin
        write_register(profile_address(s, 1, FIELD_DEPTH_ON), 10000);
        write_register(profile_address(s, 1, FIELD_LATENCY_ON), 5000);
      end
      for (int q = 40; q < ((s == 1) ? 46 : 42); q++)
        select_profile(s, q, 1);
    end

    note("enqueues on one queue at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      raised = model.triggers[0].size();
      arm_depth(0, 30, 9500);
      t = now_time() + 2;
      enqueue_at(0, t, 30, 1000);
      enqueue_at(0, t + distance, 30, 700);
      wait_time(t + distance + 2);
      expect_raised(0, raised + 1, "one enqueue crossing");
    end

    note("enqueues in four consecutive cycles");
    raised = model.triggers[0].size();
    arm_depth(0, 31, 9500);
    t = now_time() + 2;
    enqueue_at(0, t, 31, 1000);
    enqueue_at(0, t + 1, 31, 600);
    enqueue_at(0, t + 2, 31, 600);
    enqueue_at(0, t + 3, 31, 300);
    wait_time(t + 5);
    expect_raised(0, raised + 1, "four enqueues in a row");

    note("dequeues on one queue at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      raised = model.triggers[0].size();
      t = now_time() + 2;
      dequeue_at(0, t, 32, 0, 6000);
      dequeue_at(0, t + distance, 32, 0, 7000);
      dequeue_at(0, t + distance + 1, 32, 0, 500);
      dequeue_at(0, t + distance + 2, 32, 0, 5000);
      dequeue_at(0, t + distance + 3, 32, 0, 400);
      wait_time(t + distance + 5);
      expect_raised(0, raised + 2, "latency crossings");
    end
    for (int distance = 1; distance <= 4; distance++) begin
      raised = model.triggers[0].size();
      t = now_time() + 2;
      dequeue_at(0, t, 33, 0, 6000);
      dequeue_at(0, t + 1, 33, 0, 500);
      dequeue_at(0, t + 1 + distance, 33, 0, 6000);
      dequeue_at(0, t + 2 + distance, 33, 0, 500);
      wait_time(t + distance + 4);
      expect_raised(0, raised + 2, "latency re-arm");
    end

    note("enqueue and dequeue of one queue in one cycle");
    raised = model.triggers[0].size();
    arm_depth(0, 34, 9500);
    t = now_time() + 2;
    enqueue_at(0, t, 34, 1000);
    dequeue_at(0, t, 34, 1000, 100);
    enqueue_at(0, t + 1, 34, 1000);
    dequeue_at(0, t + 1, 34, 400, 100);
    wait_time(t + 3);
    expect_raised(0, raised + 1, "merged updates");

    note("dequeue then enqueue at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      raised = model.triggers[0].size();
      arm_depth(0, 34, 9500);
      t = now_time() + 2;
      dequeue_at(0, t, 34, 1000, 100);
      enqueue_at(0, t + distance, 34, 1200);
      wait_time(t + distance + 2);
      expect_raised(0, raised, "an enqueue after a dequeue");
    end

    note("re-arm across the pipelines at distances 1 to 4");
    arm_depth(0, 35, 9500);
    t = now_time() + 2;
    enqueue_at(0, t, 35, 1000);
    wait_time(t + 2);
    for (int distance = 1; distance <= 4; distance++) begin
      raised = model.triggers[0].size();
      t = now_time() + 2;
      dequeue_at(0, t, 35, 9000, 100);
      enqueue_at(0, t + distance, 35, 9000);
      wait_time(t + distance + 2);
      expect_raised(0, raised + 1, "re-arm seen by the enqueue");
    end

    note("enqueue and dequeue pairs at distances 0 to 4");
    set_depth(0, 36, 20000);
    for (int distance = 0; distance <= 4; distance++) begin
      t = now_time() + 2;
      enqueue_at(0, t, 36, 1500);
      dequeue_at(0, t + distance, 36, 700, 100);
      wait_time(t + distance + 2);
      check_register(slice_address(0, SLICE_DEPTH + 36));
    end
    check_depths(0, 30, 36);
    foreach (record_queues[i])
      read_record(0, record_sides[i], record_queues[i]);
    drain(2000);

    note("both pipelines of every slice trigger in one cycle");
    for (int round = 0; round < 2; round++) begin
      int lead = (round == 0) ? 2 : 0;
      for (int s = 0; s < SLICES; s++)
        arm_depth(s, 40, 9500);
      t = now_time() + 2;
      enqueue_at(lead, t, 40, 1000);
      wait_time(t + 2);
      drain(400);
      set_depth(lead, 40, 0);
      arm_depth(lead, 40, 9500);
      first_copy = model.copies;
      t = now_time() + 2;
      for (int s = 0; s < SLICES; s++) begin
        enqueue_at(s, t, 40, 1000);
        dequeue_at(s, t, 41, 0, 6000);
      end
      wait_time(t + 2);
      drain(800);
      expected_order.delete();
      for (int n = 0; n < 2 * SLICES; n++)
        expected_order.push_back((lead + 1 + n) % SLICES);
      if (model.copies - first_copy != 2 * SLICES)
        fail($sformatf("%0d copies for eight simultaneous triggers", model.copies - first_copy));
      for (int n = 0; n < 2 * SLICES; n++)
        if (model.copy_slice[first_copy + n] != expected_order[n])
          fail($sformatf("copy %0d of the simultaneous triggers is from slice %0d, round robin gives slice %0d",
                         n, model.copy_slice[first_copy + n], expected_order[n]));
      for (int s = 0; s < SLICES; s++) begin
        t = now_time() + 2;
        dequeue_at(s, t, 41, 0, 0);
        wait_time(t + 1);
      end
    end

    note("four and six triggers of one slice in consecutive cycles");
    for (int q = 40; q < 46; q += 2)
      arm_depth(1, q, 9500);
    for (int q = 40; q < 44; q += 2)
      arm_depth(0, q, 9500);
    raised = model.triggers[1].size();
    t = now_time() + 2;
    for (int n = 0; n < 2; n++) begin
      enqueue_at(1, t + n, 40 + 2 * n, 1000);
      dequeue_at(1, t + n, 41 + 2 * n, 0, 6000);
    end
    enqueue_at(0, t, 40, 1000);
    dequeue_at(0, t, 41, 0, 6000);
    wait_time(t + 3);
    expect_raised(1, raised + 4, "four triggers in two cycles");
    drain(800);
    for (int q = 40; q < 46; q++) begin
      t = now_time() + 2;
      dequeue_at(1, t, q, model.depth[1][q], 0);
      wait_time(t + 1);
    end
    for (int q = 40; q < 46; q += 2)
      arm_depth(1, q, 9500);
    raised = model.triggers[1].size();
    t = now_time() + 2;
    for (int n = 0; n < 3; n++) begin
      enqueue_at(1, t + n, 40 + 2 * n, 1000);
      dequeue_at(1, t + n, 41 + 2 * n, 0, 6000);
    end
    wait_time(t + 4);
    expect_raised(1, raised + 6, "six triggers in three cycles");
    drain(1000);

    // Depth bits above 16 appear in a trigger message only when a queue holds over 128 KB
    note("latency triggers on queues over 128 KB");
    for (int s = 0; s < SLICES; s++) begin
      write_register(profile_address(s, 2, FIELD_LATENCY_ON), 5000);
      select_profile(s, 37, 2);
      set_depth(s, 37, 200000 + 40000 * s);
      raised = model.triggers[s].size();
      t = now_time() + 2;
      dequeue_at(s, t, 37, 1000, 6000);
      wait_time(t + 2);
      expect_raised(s, raised + 1, "a dequeue of a deep queue");
    end
    drain(1000);
    final_checks();
  endtask
