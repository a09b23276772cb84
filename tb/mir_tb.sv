// Okapi-MIR top-level testbench
`timescale 1ns/1ps
`include "mir_model.sv"

module mir_tb;
  import mir_model_pkg::*;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   evt_enq_valid;
  logic [255:0] evt_enq_data;
  logic [3:0]   evt_deq_valid;
  logic [255:0] evt_deq_data;
  wire          mir_valid;
  wire          mir_first;
  wire          mir_last;
  wire  [255:0] mir_data;
  logic         mir_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  mir_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .evt_enq_valid (evt_enq_valid),
    .evt_enq_data  (evt_enq_data),
    .evt_deq_valid (evt_deq_valid),
    .evt_deq_data  (evt_deq_data),
    .mir_valid     (mir_valid),
    .mir_first     (mir_first),
    .mir_last      (mir_last),
    .mir_data      (mir_data),
    .mir_ready     (mir_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register addresses
  localparam int TOP_ID = 'h000;
  localparam int TOP_STATUS = 'h001;
  localparam int TOP_SEQUENCE = 'h002;
  localparam int TOP_TIME_LO = 'h003;
  localparam int TOP_TIME_HI = 'h004;
  localparam int TOP_BIST_CONTROL = 'h008;
  localparam int TOP_BIST_STATUS = 'h009;
  localparam int SLICE_STATUS = 'h000;
  localparam int SLICE_DROP_COUNT = 'h001;
  localparam int SLICE_SATURATION = 'h002;
  localparam int SLICE_RECORD_SELECT = 'h003;
  localparam int SLICE_RECORD_LO = 'h004;
  localparam int SLICE_RECORD_HI = 'h005;
  localparam int SLICE_BIST_CONTROL = 'h006;
  localparam int SLICE_PROFILE_SELECT = 'h040;
  localparam int SLICE_PROFILES = 'h080;
  localparam int SLICE_DEPTH = 'h100;
  localparam int ENGINE_ID = 'h4D495201;

  // Register port timing: outputs are sampled just after a reg_clk edge and
  // inputs change a little later, as from flops.
  localparam realtime REG_HALF = 2.5;
  localparam realtime REG_PHASE = 1.37;
  localparam realtime REG_SAMPLE = 0.1;
  localparam realtime REG_DRIVE = 0.3;
  localparam int ACK_LIMIT = 40;

  realtime period_ns;
  realtime drive_delay;
  realtime sample_delay;
  string test_name;
  int seed;
  int errors;
  int max_errors;

  mir_model model;
  random_source rng;

  // Core timing and reset state
  int edge_count;
  int epoch_base;
  bit epoch_started;
  bit in_reset;
  int reset_fall_edge;
  bit core_checks;
  int reset_count;

  // Traffic controls
  typedef struct {
    int first;
    int count;
    int slice;
    int side;
    int queue;
    int length;
    int latency;
  } directed_t;

  typedef struct {
    int event_time;
    int slice;
    int kind;
  } request_t;

  int enq_rate[SLICES];
  int deq_rate[SLICES];
  bit reserved[SLICES][QUEUES];
  directed_t directed[$];
  request_t requests[$];
  event_t driven_enq[SLICES];
  event_t driven_deq[SLICES];
  int ready_percent;
  int ready_low_until;
  bit ready_hold_low;

  // Stream monitor state
  int beat_index;
  bit held_valid;
  logic [255:0] held_data;
  bit held_first;
  bit held_last;
  int beat_formed;
  int completed_copies;
  int last_beat_edge;
  bit copy_cut;
  int cut_copies;
  int header_edges[$];

  // Register access state
  bit access_open;
  bit access_write;
  int access_address;
  int access_data;
  int access_edge_req;
  int access_edge_ack;
  int access_completed_req;
  int access_headers_ack;
  int access_raised_req;
  bit access_quiet_req;
  bit access_in_core_reset;
  int access_starts;
  int record_select[SLICES];
  longint unsigned record_low[SLICES];
  int slice_bist[SLICES];
  int top_bist;
  int expect_top_status;
  int inflight_value;
  int reg_wdata_next;
  bit inflight_done;

  // Reporting

  function automatic int event_time(int edge_number);
    return edge_number - epoch_base - 5;
  endfunction

  function automatic int now_time();
    return event_time(edge_count);
  endfunction

  // A run stops at its first error unless +max_errors asks for more
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: event time %0d (%0t): %s", now_time(), $realtime, message);
    if (errors >= max_errors)
      $finish;
  endfunction

  function automatic void note(string message);
    $display("[%s event time %0d] %s", test_name, now_time(), message);
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Clocks

  initial begin : core_clock
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    drive_delay = period_ns * 0.15;
    sample_delay = period_ns * 0.6;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : register_clock
    reg_clk = 0;
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // Profile and select lookups

  function automatic bit depth_enabled(int s, int q, output int on_level, output int off_level);
    int profile = model.stored_value(s, FIELD_SELECT, q);
    on_level = DEPTH_ONES;
    off_level = 0;
    if (profile >= PROFILES)
      return 0;
    on_level = model.stored_value(s, FIELD_DEPTH_ON, profile);
    off_level = model.stored_value(s, FIELD_DEPTH_OFF, profile);
    return on_level != DEPTH_ONES;
  endfunction

  function automatic bit latency_enabled(int s, int q, output int on_level, output int off_level);
    int profile = model.stored_value(s, FIELD_SELECT, q);
    on_level = LATENCY_ONES;
    off_level = 0;
    if (profile >= PROFILES)
      return 0;
    on_level = model.stored_value(s, FIELD_LATENCY_ON, profile);
    off_level = model.stored_value(s, FIELD_LATENCY_OFF, profile);
    return on_level != LATENCY_ONES;
  endfunction

  // Random traffic

  function automatic int dequeue_length(int s, int q);
    int available = model.depth[s][q];
    if (available <= 0)
      return 0;
    if (available <= 16383 && rng.chance(20))
      return available;
    return rng.range(1, smaller(available, 1518));
  endfunction

  function automatic int free_queue(int s);
    int q;
    for (int tries = 0; tries < 16; tries++) begin
      q = rng.below(QUEUES);
      if (!reserved[s][q])
        return q;
    end
    for (q = 0; q < QUEUES; q++)
      if (!reserved[s][q])
        return q;
    return -1;
  endfunction

  function automatic event_t pick_dequeue(int s, bit want_latency);
    event_t item;
    int candidates[$];
    int q;
    int on_level;
    int off_level;
    int other_on;
    int other_off;

    item.valid = 1;
    item.queue = 0;
    item.length = 0;
    item.latency = 0;

    // latency crossing on an armed queue
    if (want_latency) begin
      for (int i = 0; i < QUEUES; i++)
        if (!reserved[s][i] && latency_enabled(s, i, on_level, off_level)
            && (model.latency_state[s][i] == 0 || on_level <= off_level))
          candidates.push_back(i);
      if (candidates.size() > 0) begin
        q = candidates[rng.below(candidates.size())];
        void'(latency_enabled(s, q, on_level, off_level));
        item.queue = q;
        item.latency = smaller(on_level + rng.below(64), LATENCY_ONES);
        item.length = dequeue_length(s, q);
        return item;
      end
    end

    // drain or re-arm a queue that can trigger
    q = -1;
    if (rng.chance(30)) begin
      for (int i = 0; i < QUEUES; i++)
        if (!reserved[s][i] && (depth_enabled(s, i, on_level, off_level) || latency_enabled(s, i, other_on, other_off))
            && (model.depth[s][i] > 0 || model.latency_state[s][i] == 1))
          candidates.push_back(i);
      if (candidates.size() > 0)
        q = candidates[rng.below(candidates.size())];
    end
    for (int tries = 0; q < 0 && tries < 8; tries++) begin
      int pick = rng.below(QUEUES);
      if (!reserved[s][pick] && model.depth[s][pick] > 0)
        q = pick;
    end
    if (q < 0)
      q = free_queue(s);
    if (q < 0) begin
      item.valid = 0;
      return item;
    end

    item.queue = q;
    item.length = dequeue_length(s, q);
    if (latency_enabled(s, q, on_level, off_level)) begin
      if (model.latency_state[s][q] == 1 && rng.chance(40))
        item.latency = rng.below(off_level + 1);
      else
        item.latency = rng.below(on_level);
    end else begin
      item.latency = rng.chance(80) ? rng.below(4000) : rng.below(LATENCY_ONES + 1);
    end
    return item;
  endfunction

  function automatic event_t pick_enqueue(int s, bit want_depth, event_t deq);
    event_t item;
    int candidates[$];
    int need[$];
    int on_level;
    int off_level;
    int base;
    int gap;
    int pick;
    int q;
    int length;
    bit armed;

    item.valid = 1;
    item.queue = 0;
    item.length = 0;
    item.latency = rng.below(LATENCY_ONES + 1);

    // depth crossing on a queue that is armed, or re-arms on this event
    if (want_depth) begin
      for (int i = 0; i < QUEUES; i++) begin
        if (reserved[s][i] || !depth_enabled(s, i, on_level, off_level))
          continue;
        base = model.depth[s][i] - ((deq.valid && deq.queue == i) ? deq.length : 0);
        armed = model.depth_state[s][i] == 0 || model.depth[s][i] <= off_level;
        gap = larger(on_level - base, 0);
        if (armed && gap <= 16383) begin
          candidates.push_back(i);
          need.push_back(gap);
        end
      end
      if (candidates.size() > 0) begin
        pick = rng.below(candidates.size());
        item.queue = candidates[pick];
        item.length = need[pick] + rng.below(smaller(64, 16383 - need[pick]) + 1);
        return item;
      end
    end

    // ordinary enqueue that stays below an armed on level
    for (int tries = 0; tries < 8; tries++) begin
      q = free_queue(s);
      if (q < 0)
        break;
      if (rng.chance(70))
        length = rng.range(64, 1518);
      else if (rng.chance(50))
        length = rng.below(64);
      else
        length = rng.below(16384);
      if (depth_enabled(s, q, on_level, off_level)) begin
        base = model.depth[s][q] - ((deq.valid && deq.queue == q) ? deq.length : 0);
        armed = model.depth_state[s][q] == 0 || model.depth[s][q] <= off_level;
        if (armed) begin
          gap = on_level - 1 - base;
          if (gap < 0)
            continue;
          length = smaller(length, gap);
        end
      end
      item.queue = q;
      item.length = length;
      return item;
    end
    item.valid = 0;
    return item;
  endfunction

  // Events of one slice for the edge with event time t
  function automatic void make_events(int s, int t, bit counted, output event_t enq, output event_t deq);
    bit enq_fixed = 0;
    bit deq_fixed = 0;
    int depth_request = -1;
    int latency_request = -1;
    bit want_depth;
    bit want_latency;
    bit do_enq;
    bit do_deq;
    bit ambiguous;
    bit ok;
    outcome_t result;

    enq.valid = 0;
    enq.queue = 0;
    enq.length = 0;
    enq.latency = 0;
    deq = enq;

    foreach (directed[i])
      if (directed[i].slice == s && t >= directed[i].first && t < directed[i].first + directed[i].count) begin
        if (directed[i].side == 0) begin
          enq_fixed = 1;
          enq.valid = 1;
          enq.queue = directed[i].queue;
          enq.length = directed[i].length;
        end else begin
          deq_fixed = 1;
          deq.valid = 1;
          deq.queue = directed[i].queue;
          deq.length = directed[i].length;
          deq.latency = directed[i].latency;
        end
      end

    if (counted)
      foreach (requests[i])
        if (requests[i].slice == s && requests[i].event_time <= t) begin
          if (requests[i].kind == KIND_DEPTH && depth_request < 0 && !enq_fixed)
            depth_request = i;
          if (requests[i].kind == KIND_LATENCY && latency_request < 0 && !deq_fixed)
            latency_request = i;
        end
    want_depth = depth_request >= 0;
    want_latency = latency_request >= 0;
    do_enq = !enq_fixed && (want_depth || rng.chance(enq_rate[s]));
    do_deq = !deq_fixed && (want_latency || rng.chance(deq_rate[s]));

    ok = 0;
    for (int attempt = 0; attempt < 32 && !ok; attempt++) begin
      if (attempt == 16) begin
        want_depth = 0;
        want_latency = 0;
      end
      if (do_deq)
        deq = pick_dequeue(s, want_latency);
      if (do_enq)
        enq = pick_enqueue(s, want_depth, deq);
      if (!counted)
        ok = 1;
      else begin
        result = model.predict(s, enq, deq, 1, ambiguous);
        ok = !ambiguous && (enq_fixed || result.depth_trigger == want_depth)
             && (deq_fixed || result.latency_trigger == want_latency);
      end
    end
    // no safe choice this cycle, so that side stays idle
    if (!ok) begin
      want_depth = 0;
      want_latency = 0;
      if (!enq_fixed)
        enq.valid = 0;
      if (!deq_fixed)
        deq.valid = 0;
    end

    if (want_latency && latency_request > depth_request)
      requests.delete(latency_request);
    if (want_depth)
      requests.delete(depth_request);
    if (want_latency && latency_request < depth_request)
      requests.delete(latency_request);
  endfunction

  // Keep an idle lane's fields random. A slice that takes them as an event
  // then changes a queue, which the snapshots and DEPTH reads show.
  function automatic logic [63:0] pack_event(event_t item, bit dequeue);
    logic [63:0] data;
    data = {rng.next(), rng.next()};
    if (!item.valid)
      return data;
    data[5:0] = item.queue[5:0];
    data[19:6] = item.length[13:0];
    if (dequeue)
      data[39:20] = item.latency[19:0];
    return data;
  endfunction

  // Core cycle: apply sampled events, drive the next ones, watch the stream

  task automatic sample_edge();
    int t;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall_edge = edge_count;
      end
      if (!core_checks && edge_count >= reset_fall_edge + 3)
        core_checks = 1;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      epoch_base = edge_count - 1;
      epoch_started = 1;
      start_epoch();
    end
    t = now_time();
    if (epoch_started && t >= 0)
      model.apply(t, driven_enq, driven_deq);
    if (model.bench_error != "")
      fail({"bench: ", model.bench_error});
  endtask

  task automatic start_epoch();
    model.clear();
    requests.delete();
    held_valid = 0;
    // keep the unfinished copy, which the receiver drops at the next mir_first
    if (beat_index != 0)
      copy_cut = 1;
    completed_copies = 0;
    header_edges.delete();
    for (int s = 0; s < SLICES; s++) begin
      record_select[s] = 0;
      slice_bist[s] = 0;
    end
    top_bist = 0;

    // a write made during the reset is performed after it
    if (access_open && access_write)
      request_hook(access_write, access_address, access_data);
  endtask

  task automatic drive_cycle();
    int t = event_time(edge_count + 1);
    bit counted = epoch_started && !in_reset && rst_n && t >= 0;
    event_t enq;
    event_t deq;

    for (int s = 0; s < SLICES; s++) begin
      make_events(s, t, counted, enq, deq);
      driven_enq[s] = enq;
      driven_deq[s] = deq;
      evt_enq_valid[s] = enq.valid;
      evt_deq_valid[s] = deq.valid;
      evt_enq_data[64 * s +: 64] = pack_event(enq, 0);
      evt_deq_data[64 * s +: 64] = pack_event(deq, 1);
    end
    for (int i = directed.size() - 1; i >= 0; i--)
      if (directed[i].first + directed[i].count <= t + 1)
        directed.delete(i);

    mir_ready = !(ready_hold_low || edge_count < ready_low_until || !rng.chance(ready_percent));
  endtask

  task automatic take_beat(int t);
    string message;

    // Drop an unfinished copy at a beat with mir_first. Only a core reset may
    // cut a copy, and the first beat after it must start a new one, or a
    // receiver takes that beat into the copy the reset cut.
    if (mir_first && beat_index != 0) begin
      if (!copy_cut)
        fail($sformatf("mir_first on beat %0d of a copy", beat_index));
      note($sformatf("copy cut by the core reset after %0d beats, dropped at the next mir_first", beat_index));
      cut_copies++;
      beat_index = 0;
    end
    if (!mir_first && copy_cut)
      fail($sformatf("first beat after the core reset has no mir_first, so a receiver takes it as beat %0d of the copy the reset cut",
                     beat_index));
    copy_cut = 0;

    if (beat_index == 0) begin
      if (!mir_first)
        fail("first beat of a copy without mir_first");
      if (mir_last)
        fail("mir_last on a header beat");
      message = model.check_header(mir_data, beat_formed, t);
      if (message != "")
        fail(message);
      message = model.check_drop_fields(0);
      if (message != "")
        fail(message);
      header_edges.push_back(edge_count);
      beat_index = 1;
    end else begin
      if (mir_last != (beat_index == 16))
        fail($sformatf("mir_last is %0d on beat %0d of a copy", mir_last, beat_index));
      message = model.check_depth_beat(beat_index, mir_data);
      if (message != "")
        fail(message);
      beat_index++;
      if (beat_index == 17) begin
        beat_index = 0;
        completed_copies++;
      end
    end
    last_beat_edge = edge_count;
  endtask

  task automatic monitor_cycle();
    int t = now_time();
    if (!core_checks)
      return;
    if ($isunknown({mir_valid, mir_first, mir_last}) || (mir_valid && $isunknown(mir_data)))
      fail("unknown value on the mirror stream");
    if ($isunknown(scan_out))
      fail("unknown value on scan_out");
    if (in_reset && edge_count >= reset_fall_edge + 3) begin
      if (mir_valid)
        fail("mir_valid high while the core is in reset");
      held_valid = 0;
      return;
    end

    // a stalled beat stays as it was, unless a core reset withdraws it
    if (held_valid && rst_n) begin
      if (!mir_valid)
        fail("mir_valid fell while the beat was stalled");
      if (mir_data != held_data || mir_first != held_first || mir_last != held_last)
        fail("beat changed while stalled");
    end
    if (mir_valid && !held_valid)
      beat_formed = t;
    if (mir_valid && !mir_ready)
      model.note_stall(t);

    if (mir_valid && mir_ready) begin
      held_valid = 0;
      take_beat(t);
    end else begin
      held_valid = mir_valid;
      held_data = mir_data;
      held_first = mir_first;
      held_last = mir_last;
    end
  endtask

  initial begin : core_cycle
    #0;
    forever begin
      @(posedge clk);
      edge_count++;
      sample_edge();
      #(drive_delay);
      drive_cycle();
      enable_cycle();
      #(sample_delay - drive_delay);
      monitor_cycle();
    end
  end

  // Register handshake checks

  initial begin : register_monitor
    bit armed;
    bit active;
    bit previous_ack;
    bit previous_reset;
    logic [31:0] previous_data;
    int reset_edges;
    armed = 0;
    previous_reset = 0;
    active = 0;
    previous_ack = 0;
    previous_data = 0;
    reset_edges = 0;
    forever begin
      @(posedge reg_clk);
      #(REG_SAMPLE);
      reset_edges = reg_rst_n ? 0 : reset_edges + 1;
      if (reset_edges >= 3)
        active = 1;
      if (active) begin
        if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata)))
          fail("unknown value on reg_ack or reg_rdata");
        if (reset_edges > 0) begin
          armed = 0;
          if (reset_edges >= 3 && reg_ack)
            fail("reg_ack high during the register reset");
        end else begin
          // reg_ack is low during the reset, so a request can start in the first cycle after it
          if (previous_reset && reg_ack)
            fail("reg_ack high in the first reg_clk cycle after a register reset");
          else if (reg_ack && !previous_ack) begin
            if (!armed)
              fail("reg_ack rose without a request");
            armed = 0;
          end
          if (!reg_ack && previous_ack && reg_req)
            fail("reg_ack fell while reg_req was high");
          if (reg_ack && previous_ack && reg_rdata != previous_data)
            fail("reg_rdata changed while reg_ack was high");
          if (reg_req && !reg_ack)
            armed = 1;
        end
      end
      previous_ack = reg_ack;
      previous_data = reg_rdata;
      previous_reset = !reg_rst_n;
    end
  end

  // A write is performed exactly once, and a read is taken once: the core side starts the open access
  // at most once. An access cut by a register reset is no longer open, so a start of it after the
  // reset is not counted here. Only make's own RTL build (MIR_RTL_PROBES) looks inside the design; the
  // benches on the routed netlists have no hierarchy to look into.
`ifdef MIR_RTL_PROBES
  always @(posedge clk) begin
    if (dut.u_reg_port.start && access_open && dut.u_reg_port.request_write == access_write
        && dut.u_reg_port.request_addr == access_address[15:0]
        && (!access_write || dut.u_reg_port.request_wdata == access_data)) begin
      access_starts++;
      if (access_starts > 1)
        fail($sformatf("the core side started the %s of %h %0d times", access_write ? "write" : "read",
                       access_address, access_starts));
    end
  end
`endif

  // Register map helpers

  function automatic int slice_address(int s, int offset);
    return 'h4000 + 'h1000 * s + offset;
  endfunction

  function automatic int profile_address(int s, int profile, int field);
    return slice_address(s, SLICE_PROFILES + 4 * profile + field - FIELD_DEPTH_ON);
  endfunction

  function automatic bit decode_config(int address, output int s, output int field, output int index, output int mask);
    int offset = address & 'hFFF;
    s = (address >> 12) & 3;
    field = 0;
    index = 0;
    mask = 0;
    if (address < 'h4000 || address >= 'h8000)
      return 0;
    if (offset >= SLICE_PROFILE_SELECT && offset < SLICE_PROFILE_SELECT + QUEUES) begin
      field = FIELD_SELECT;
      index = offset - SLICE_PROFILE_SELECT;
      mask = 'h1F;
      return 1;
    end
    if (offset >= SLICE_PROFILES && offset < SLICE_PROFILES + 4 * PROFILES) begin
      field = FIELD_DEPTH_ON + ((offset - SLICE_PROFILES) % 4);
      index = (offset - SLICE_PROFILES) / 4;
      mask = (field <= FIELD_DEPTH_OFF) ? DEPTH_ONES : LATENCY_ONES;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit stream_quiet();
    return model.waiting_triggers() == 0 && beat_index == 0 && !held_valid && !mir_valid
           && edge_count - last_beat_edge > 40;
  endfunction

  // Announce a configuration write before its reg_req rises. Events chosen
  // from then on avoid outcomes that depend on it, but an event already
  // driven for the next edge cannot, so the request waits for two edges.
  task automatic announce_write(bit write, int address);
    int s;
    int field;
    int index;
    int mask;
    if (!write || !decode_config(address, s, field, index, mask))
      return;
    model.open_write(s, field, index, reg_wdata_next & mask, 0);
    if (!in_reset && rst_n && now_time() >= -1)
      repeat (2) @(posedge clk);
  endtask

  // Model side of a request, at the reg_req rise
  function automatic void request_hook(bit write, int address, int data);
    int s;
    int field;
    int index;
    int mask;
    int offset = address & 'hFFF;
    if (!write)
      return;
    if (decode_config(address, s, field, index, mask)) begin
      model.open_write(s, field, index, data & mask, 1);
      return;
    end
    if (address >= 'h4000 && address < 'h8000) begin
      s = (address >> 12) & 3;
      if (offset == SLICE_RECORD_SELECT) begin
        record_select[s] = data & 'h13F;
        model.post_record_read(s, (data >> 8) & 1, data & 63, now_time());
      end
      if (offset == SLICE_BIST_CONTROL && (data & 1) && slice_bist[s] != 1) begin
        slice_bist[s] = 1;
        model.clear_records(s);
      end
    end
    if (address == TOP_BIST_CONTROL && (data & 1) && top_bist != 1)
      top_bist = 1;
  endfunction

  // Model side of a write at its reg_ack rise
  function automatic void ack_hook(bit write, int address, int data);
    int s;
    int field;
    int index;
    int mask;
    if (!write)
      return;
    if (decode_config(address, s, field, index, mask))
      model.settle_write(s, field, index, 1);
    else if (address >= 'h4000 && address < 'h8000 && (address & 'hFFF) == SLICE_RECORD_SELECT)
      model.record_read_acked((address >> 12) & 3, now_time());
  endfunction

  // Expected read data, for the event times the access spanned
  function automatic string check_read(int address, int value);
    int offset = address & 'hFFF;
    int time_req = event_time(access_edge_req);
    int time_ack = event_time(access_edge_ack);
    int s = (address >> 12) & 3;
    int field;
    int index;
    int mask;
    int expected;
    int status;
    bit known;
    bit found;
    record_read read;

    // top registers
    if (address < 'h1000) begin
      case (offset)
        TOP_ID:
          if (value != ENGINE_ID)
            return $sformatf("ID reads %h", value);
        TOP_STATUS: begin
          int entries = (value >> 8) & 'hFF;
          int held = (value >> 16) & 'h1F;
          if ((value & 'hFFE0_00F0) != 0)
            return $sformatf("STATUS %h has unused bits set", value);
          if (value[0] != (entries == 0) || value[1] != (entries == 128) || entries > 128)
            return $sformatf("STATUS %h: FIFO flags disagree with %0d entries", value, entries);
          if (value[2] != (held == 0) || value[3] != (held == 16) || held > 16)
            return $sformatf("STATUS %h: ring flags disagree with %0d copies", value, held);
          if (expect_top_status >= 0 && value != expect_top_status)
            return $sformatf("STATUS %h, expected %h", value, expect_top_status);
          if (access_quiet_req && model.raised_triggers() == access_raised_req && value != 'h5)
            return $sformatf("STATUS %h with nothing queued, expected 00000005", value);
        end
        TOP_SEQUENCE:
          if (((value - access_completed_req) & 'hFFFF) > ((access_headers_ack - access_completed_req) & 'hFFFF) || (value >> 16) != 0)
            return $sformatf("SEQUENCE %0d, expected %0d to %0d", value, access_completed_req, access_headers_ack);
        TOP_TIME_LO:
          if (value < time_req - 1 || value > time_ack + 1)
            return $sformatf("TIME_LO %0d, expected %0d to %0d", value, time_req - 1, time_ack + 1);
        TOP_TIME_HI:
          if (value != 0)
            return $sformatf("TIME_HI %0d, expected 0", value);
        TOP_BIST_STATUS: begin
          if ((value & ~3) != 0)
            return $sformatf("top BIST_STATUS %h shows a failure or unused bits", value);
          if (top_bist == 0 && value != 0)
            return $sformatf("top BIST_STATUS %h before any BIST", value);
          if (top_bist == 1 && value != 1 && value != 2)
            return $sformatf("top BIST_STATUS %h while BIST runs", value);
          if (top_bist == 2 && value != 2)
            return $sformatf("top BIST_STATUS %h after BIST ended", value);
        end
        default:
          if (value != 0)
            return $sformatf("top offset %h reads %h, expected 0", offset, value);
      endcase
      return "";
    end

    // outside both spaces
    if (address < 'h4000 || address >= 'h8000) begin
      if (value != 0)
        return $sformatf("address %h reads %h, expected 0", address, value);
      return "";
    end

    // slice configuration
    if (decode_config(address, s, field, index, mask)) begin
      if ((value & ~mask) != 0 || !model.config_read_allowed(s, field, index, value))
        return $sformatf("slice %0d offset %h reads %h, expected %h", s, offset, value,
                         model.stored_value(s, field, index));
      return "";
    end

    case (offset)
      SLICE_STATUS: begin
        if ((value & ~'h31F) != 0 || value[4:3] != 0 || ((value >> 8) & 3) != s)
          return $sformatf("slice %0d STATUS %h: slice number, failure or unused bits", s, value);
        if (slice_bist[s] == 0 && value[2:1] != 0)
          return $sformatf("slice %0d STATUS %h shows BIST before any start", s, value);
        if (slice_bist[s] == 1 && value[2:1] != 1 && value[2:1] != 2)
          return $sformatf("slice %0d STATUS %h while BIST runs", s, value);
        if (slice_bist[s] == 2 && value[2:1] != 2)
          return $sformatf("slice %0d STATUS %h after BIST ended", s, value);
        read = model.records[s];
        if (!read.active) begin
          if (value[0])
            return $sformatf("slice %0d STATUS %h shows a record read with none posted", s, value);
        end else begin
          if (read.ack_known && read.ack_time <= time_req
              && (read.first_qualifying < 0 || read.first_qualifying > time_ack) && !value[0])
            return $sformatf("slice %0d STATUS shows no record read pending, but the record could not have been captured", s);
          if (read.closed && read.close_time + 8 < time_req && value[0])
            return $sformatf("slice %0d STATUS shows the record read pending %0d event times after its capture", s,
                             time_req - read.close_time);
        end
      end
      SLICE_DROP_COUNT:
        model.note_drop_read(s, value, time_req, time_ack + 1);
      SLICE_SATURATION: begin
        found = 0;
        for (int t = larger(time_req + 1, 0); t <= time_ack + 1; t++)
          if (model.saturation_at(s, t, known) == value && known)
            found = 1;
        if (!found)
          return $sformatf("slice %0d SATURATION %0d, expected %0d", s, value, model.saturations[s]);
      end
      SLICE_RECORD_SELECT:
        if (value != record_select[s])
          return $sformatf("slice %0d RECORD_SELECT %h, expected %h", s, value, record_select[s]);
      SLICE_RECORD_LO, SLICE_RECORD_HI: begin
        read = model.records[s];
        found = 0;
        foreach (read.values[i])
          if ((offset == SLICE_RECORD_LO && read.values[i][31:0] == value)
              || (offset == SLICE_RECORD_HI && read.values[i] == {value[31:0], record_low[s][31:0]}))
            found = 1;
        if (offset == SLICE_RECORD_LO)
          record_low[s] = value;
        if (!read.active || !found)
          return $sformatf("slice %0d %s %h is not a record of queue %0d side %0d (first candidate %h)", s,
                           (offset == SLICE_RECORD_LO) ? "RECORD_LO" : "RECORD_HI", value, read.queue,
                           read.side, read.values.size() > 0 ? read.values[0] : 0);
      end
      default: begin
        if (offset >= SLICE_DEPTH && offset < SLICE_DEPTH + QUEUES) begin
          found = 0;
          for (int t = larger(time_req + 1, 0); t <= time_ack + 1; t++)
            if (model.depth_at(s, offset - SLICE_DEPTH, t, known) == value && known)
              found = 1;
          if (!found)
            return $sformatf("slice %0d DEPTH of queue %0d reads %0d, expected %0d", s, offset - SLICE_DEPTH,
                             value, model.depth[s][offset - SLICE_DEPTH]);
        end else if (value != 0)
          return $sformatf("slice %0d offset %h reads %h, expected 0", s, offset, value);
      end
    endcase
    return "";
  endfunction

  // Register accesses

  // Serve every register access from one process, so that callers stay small
  bit server_go = 0;
  bit server_done;
  bit server_write;
  int server_address;
  int server_data;
  bit server_check;
  int server_value;

  initial begin : register_server
    int waited;
    string message;
    bit write;
    int address;
    int data;
    bit check;
    int value;
    server_done = 0;
    forever begin
      wait (server_go);
      write = server_write;
      address = server_address;
      data = server_data;
      check = server_check;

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
      access_completed_req = completed_copies;
      access_raised_req = model.raised_triggers();
      access_quiet_req = stream_quiet();
      access_in_core_reset = in_reset && edge_count >= reset_fall_edge + 3;
      request_hook(write, address, data);

      waited = 0;
      forever begin
        @(posedge reg_clk);
        #(REG_SAMPLE);
        if (reg_ack)
          break;
        waited = (in_reset || !rst_n) ? 0 : waited + 1;
        if (waited > ACK_LIMIT)
          fail($sformatf("no reg_ack %0d reg_clk cycles after a %s of %h", waited, write ? "write" : "read", address));
      end
      access_edge_ack = edge_count;
      access_headers_ack = model.copies;
      access_open = 0;
      value = reg_rdata;
      if (access_in_core_reset && (in_reset || !rst_n))
        fail("a request made during the core reset was acknowledged before the reset ended");
      ack_hook(write, address, data);
      if (check && !write) begin
        message = check_read(address, value);
        if (message != "")
          fail(message);
      end

      #(REG_DRIVE - REG_SAMPLE);
      reg_req = 0;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        #(REG_SAMPLE);
        if (!reg_ack)
          break;
        if (++waited > ACK_LIMIT)
          fail("reg_ack stays high after reg_req fell");
      end
      server_value = value;
      server_done = 1;
      wait (!server_go);
      server_done = 0;
    end
  end

  task automatic reg_transfer(input bit write, input int address, input int data, input bit check, output int value);
    reg_wdata_next = data;
    announce_write(write, address);
    server_write = write;
    server_address = address;
    server_data = data;
    server_check = check;
    server_go = 1;
    wait (server_done);
    value = server_value;
    server_go = 0;
    wait (!server_done);
  endtask

  task automatic write_register(int address, int data);
    int value;
    reg_transfer(1, address, data, 1, value);
  endtask

  task automatic read_register(int address, output int value);
    reg_transfer(0, address, 0, 1, value);
  endtask

  task automatic check_register(int address);
    int value;
    reg_transfer(0, address, 0, 1, value);
  endtask

  task automatic load_profile(int s, int profile, int depth_on, int depth_off, int latency_on, int latency_off);
    write_register(profile_address(s, profile, FIELD_DEPTH_ON), depth_on);
    write_register(profile_address(s, profile, FIELD_DEPTH_OFF), depth_off);
    write_register(profile_address(s, profile, FIELD_LATENCY_ON), latency_on);
    write_register(profile_address(s, profile, FIELD_LATENCY_OFF), latency_off);
  endtask

  task automatic select_profile(int s, int q, int profile);
    write_register(slice_address(s, SLICE_PROFILE_SELECT + q), profile);
  endtask

  // Queues 62 and 63 of a slice on profile 1, the rest stays disabled
  task automatic setup_trigger_queues(int s);
    load_profile(s, 1, 12000, 3000, 5000, 1000);
    select_profile(s, 62, 1);
    select_profile(s, 63, 1);
  endtask

  // Test sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_time(int t);
    while (now_time() < t)
      @(posedge clk);
  endtask

  function automatic void schedule(int s, int side, int t, int q, int length, int latency, int count = 1);
    directed_t item;
    if (t < now_time() + 2)
      fail($sformatf("bench: directed event for event time %0d scheduled at %0d", t, now_time()));
    item.first = t;
    item.count = count;
    item.slice = s;
    item.side = side;
    item.queue = q;
    item.length = length;
    item.latency = latency;
    directed.push_back(item);
  endfunction

  function automatic void enqueue_at(int s, int t, int q, int length);
    schedule(s, 0, t, q, length, 0);
  endfunction

  function automatic void dequeue_at(int s, int t, int q, int length, int latency);
    schedule(s, 1, t, q, length, latency);
  endfunction

  function automatic void request_trigger(int s, int t, int kind);
    request_t item;
    item.event_time = t;
    item.slice = s;
    item.kind = kind;
    requests.push_back(item);
  endfunction

  task automatic wait_requests(int limit);
    int start = edge_count;
    while (requests.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > limit)
        fail($sformatf("bench: %0d requested triggers could not be raised", requests.size()));
    end
  endtask

  // Triggers still waiting after 600 quiet cycles are left for the final check
  task automatic drain(int limit);
    int start = edge_count;
    forever begin
      wait_cycles(20);
      if (stream_quiet())
        break;
      if (model.waiting_triggers() > 0 && beat_index == 0 && !mir_valid
          && edge_count - larger(last_beat_edge, start) > 600)
        break;
      if (edge_count - start > limit)
        fail($sformatf("%0d triggers still without a copy after %0d cycles", model.waiting_triggers(), limit));
    end
  endtask

  task automatic set_traffic(int s, int enq_percent, int deq_percent);
    enq_rate[s] = enq_percent;
    deq_rate[s] = deq_percent;
  endtask

  task automatic set_all_traffic(int enq_percent, int deq_percent);
    for (int s = 0; s < SLICES; s++)
      set_traffic(s, enq_percent, deq_percent);
  endtask

  function automatic void expect_raised(int s, int count, string label);
    if (model.triggers[s].size() != count)
      fail($sformatf("bench: %s raised %0d triggers in slice %0d, the test expects %0d", label,
                     model.triggers[s].size(), s, count));
  endfunction

  // Bring a queue to an exact depth with events that cannot cross its on level
  task automatic set_depth(int s, int q, int target);
    int t = now_time() + 2;
    int current = model.depth[s][q];
    while (current != target) begin
      if (current < target) begin
        enqueue_at(s, t, q, smaller(target - current, 16000));
        current += smaller(target - current, 16000);
      end else begin
        dequeue_at(s, t, q, smaller(current - target, 16000), 0);
        current -= smaller(current - target, 16000);
      end
      t++;
    end
    wait_time(t + 1);
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk);
    #(drive_delay);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    reset_count++;
  endtask

  task automatic start_run();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (12) @(posedge clk);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    wait_cycles(8);
    note("reset done");
  endtask

  // Closing reads: drop counts, sequence and an idle engine
  task automatic final_checks();
    for (int s = 0; s < SLICES; s++) begin
      check_register(slice_address(s, SLICE_DROP_COUNT));
      check_register(slice_address(s, SLICE_STATUS));
    end
    check_register(TOP_SEQUENCE);
    if (stream_quiet())
      check_register(TOP_STATUS);
    check_register(TOP_ID);
    check_register(TOP_TIME_LO);
    check_register(TOP_TIME_HI);
    check_register(TOP_BIST_STATUS);
  endtask

  task automatic finish_run();
    string message;
    message = model.finish();
    if (message != "")
      fail(message);
    note($sformatf("%0d copies checked, %0d triggers raised, %0d dropped", model.copies,
                   model.raised_triggers(), model.total_drops()));
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Macro enable counts

  // Groups 0 to 3 are the slices and group 4 the top. An event sampled at edge t
  // writes its record at edge t+4, and a record read takes the same pipeline, so a
  // slice is counted only from ENABLE_SETTLE edges after its last event, record
  // read or BIST.
  localparam int ENABLE_GROUPS = SLICES + 1;
  localparam int ENABLE_SETTLE = 8;
  localparam int ENABLE_LISTED = 10;

  string enable_macro[$];
  string enable_kind[$];
  int enable_group[$];
  int enable_count[$];
  bit enable_scope[ENABLE_GROUPS] = '{default: 0};
  bit enable_checked[ENABLE_GROUPS] = '{default: 0};
  bit enable_open[ENABLE_GROUPS] = '{default: 0};
  int enable_quiet_from[ENABLE_GROUPS] = '{default: 0};
  int enable_edges[ENABLE_GROUPS] = '{default: 0};
  int enable_left_out[ENABLE_GROUPS] = '{default: 0};
  int enable_edge = 0;
  int enable_listed = 0;

  function automatic string group_name(int g);
    return (g < SLICES) ? $sformatf("slice %0d", g) : "top";
  endfunction

  // Enroll a watch from its path, as mir_tb.dut.u_slice1.u_enq_bank.u_macro.u_read_enable
  function automatic int enable_enroll(string path);
    string macro;
    string kind;
    int group = SLICES;
    int cut = 0;
    int digit;
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) == ".")
        cut = i;
    macro = path.substr(0, cut - 1);
    kind = path.substr(cut + 1, path.len() - 1);
    if (macro.substr(0, 10) == "mir_tb.dut.")
      macro = macro.substr(11, macro.len() - 1);

    // Find the slice by its number alone, because the netlists rename it (u_u_slice1)
    for (int i = 0; i + 5 < macro.len(); i++) begin
      digit = macro.getc(i + 5) - "0";
      if (macro.substr(i, i + 4) == "slice" && digit >= 0 && digit < SLICES)
        group = digit;
    end

    case (kind)
      "u_read_enable": kind = "read";
      "u_write_enable": kind = "write";
      "u_chip_enable": kind = "chip";
      default: ;
    endcase
    enable_macro.push_back(macro);
    enable_kind.push_back(kind);
    enable_group.push_back(group);
    enable_count.push_back(0);
    return enable_macro.size() - 1;
  endfunction

  // Count an enable seen at a macro clock edge, if that edge is counted
  function automatic void enable_seen(int index);
    int g = enable_group[index];
    if (!enable_open[g])
      return;
    enable_count[index]++;
    if (enable_listed < ENABLE_LISTED) begin
      enable_listed++;
      $display("ENABLE %s %s asserted at event time %0d (%0t)", enable_macro[index], enable_kind[index],
               event_time(enable_edge), $realtime);
    end
  endfunction

  // Decide before each edge which groups it counts for
  function automatic void enable_cycle();
    int next_edge = edge_count + 1;
    bit running = epoch_started && !in_reset && rst_n;
    for (int g = 0; g < ENABLE_GROUPS; g++) begin
      if (g < SLICES && (evt_enq_valid[g] || evt_deq_valid[g] || slice_bist[g] == 1
                         || (model.records[g].active && !model.records[g].closed)))
        enable_quiet_from[g] = next_edge + ENABLE_SETTLE;
      if (g == SLICES && top_bist == 1)
        enable_quiet_from[g] = next_edge + ENABLE_SETTLE;
      enable_open[g] = enable_scope[g] && running && next_edge >= enable_quiet_from[g];
      if (enable_open[g])
        enable_edges[g]++;
      else if (enable_scope[g] && running)
        enable_left_out[g]++;
    end
    enable_edge = next_edge;
  endfunction

  function automatic void enable_scope_open(int first, int last);
    for (int g = first; g <= last; g++) begin
      enable_scope[g] = 1;
      enable_checked[g] = 1;
    end
  endfunction

  function automatic void enable_scope_close();
    for (int g = 0; g < ENABLE_GROUPS; g++)
      enable_scope[g] = 0;
  endfunction

  // Print the counts of the checked groups and fail on any enable
  task automatic enable_report(string figure, string span);
    string groups = "";
    string lines[string];
    string problems[$];
    int watches[ENABLE_GROUPS];
    int total = 0;

    // Wait for the watches of the last counted edge, which fire in the same time step as the caller.
    // Half the drive delay keeps the run's next step in the same cycle.
    #(drive_delay / 2);

    // Only make's own builds bind the watches, because the sign-off bench may not reach inside the design
`ifndef MIR_ENABLE_WATCH
    $display("ENABLES not counted: this build binds no macro enable watch");
    return;
`endif

    // Check that every macro enrolled its enables
    for (int g = 0; g < ENABLE_GROUPS; g++)
      watches[g] = 0;
    foreach (enable_macro[i])
      watches[enable_group[i]]++;
    for (int g = 0; g < ENABLE_GROUPS; g++)
      if (watches[g] != ((g < SLICES) ? 4 : 6))
        problems.push_back($sformatf("%s has %0d enable watches, expected %0d (two per macro)", group_name(g),
                                     watches[g], (g < SLICES) ? 4 : 6));

    for (int g = 0; g < ENABLE_GROUPS; g++)
      if (enable_checked[g])
        groups = (groups == "") ? group_name(g) : {groups, ", ", group_name(g)};
    $display("ENABLES window: every edge of %s %s, except the %0d edges after each event, record read or BIST of a slice",
             groups, span, ENABLE_SETTLE);
    for (int g = 0; g < ENABLE_GROUPS; g++)
      if (enable_checked[g]) begin
        $display("ENABLES %s: %0d edges counted, %0d left out", group_name(g), enable_edges[g], enable_left_out[g]);
        if (enable_edges[g] == 0)
          problems.push_back($sformatf("no edge of %s was counted", group_name(g)));
      end

    foreach (enable_macro[i])
      if (enable_checked[enable_group[i]]) begin
        total += enable_count[i];
        if (!lines.exists(enable_macro[i]))
          lines[enable_macro[i]] = "";
        lines[enable_macro[i]] = {lines[enable_macro[i]], $sformatf(" %s %0d", enable_kind[i], enable_count[i])};
      end
    foreach (lines[macro])
      $display("ENABLES %s:%s", macro, lines[macro]);
    $display("FIGURE %s %0d", figure, total);

    if (total > 0)
      problems.push_back($sformatf("%0d macro enables asserted in the counted window, the first are listed as ENABLE", total));
    foreach (problems[i])
      $display("ENABLES FAIL: %s", problems[i]);
    if (problems.size() > 0)
      fail("macro enable check failed, see the ENABLES FAIL lines");
  endtask

  // Runs

  `include "mir_tb_runs.svh"

  // Start

  initial begin : main
    int limit_us;
    model = new();
    errors = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full";
    rng = new(seed * 7919 + test_name.len());

    edge_count = 0;
    epoch_base = 0;
    epoch_started = 0;
    in_reset = 1;
    reset_fall_edge = 0;
    core_checks = 0;
    reset_count = 0;
    beat_index = 0;
    held_valid = 0;
    held_data = 0;
    held_first = 0;
    held_last = 0;
    beat_formed = 0;
    completed_copies = 0;
    last_beat_edge = 0;
    copy_cut = 0;
    cut_copies = 0;
    access_open = 0;
    access_write = 0;
    access_address = 0;
    access_data = 0;
    access_edge_req = 0;
    access_edge_ack = 0;
    expect_top_status = -1;
    top_bist = 0;
    ready_percent = 100;
    ready_low_until = 0;
    ready_hold_low = 0;
    for (int s = 0; s < SLICES; s++) begin
      enq_rate[s] = 0;
      deq_rate[s] = 0;
      record_select[s] = 0;
      record_low[s] = 0;
      slice_bist[s] = 0;
      driven_enq[s].valid = 0;
      driven_deq[s].valid = 0;
      for (int q = 0; q < QUEUES; q++)
        reserved[s][q] = 0;
    end

    rst_n = 0;
    reg_rst_n = 0;
    evt_enq_valid = 0;
    evt_deq_valid = 0;
    evt_enq_data = 0;
    evt_deq_data = 0;
    mir_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    limit_us = (test_name == "profiles") ? 80 : (test_name == "overflow" || test_name == "bist" || test_name == "records") ? 40 : 20;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", limit_us));
      end
    join_none

    note("start");
    case (test_name)
      "full",
      "partial",
      "idle",
      "wake",
      "core_reset",
      "core_reset_copy",
      "reg_reset",
      "reg_reset_access",
      "backpressure",
      "overflow",
      "profiles",
      "records",
      "bist",
      "coherence":
        run_start = 1;
      default: fail({"unknown test ", test_name});
    endcase
    wait (run_done);
    finish_run();
  end

  // Run each test in a process of its own
  bit run_start = 0;
  bit run_done = 0;

  initial begin : process_full
    wait (run_start);
    if (test_name == "full") begin
      run_full();
      run_done = 1;
    end
  end

  initial begin : process_partial
    wait (run_start);
    if (test_name == "partial") begin
      run_partial();
      run_done = 1;
    end
  end

  initial begin : process_idle
    wait (run_start);
    if (test_name == "idle") begin
      run_idle();
      run_done = 1;
    end
  end

  initial begin : process_wake
    wait (run_start);
    if (test_name == "wake") begin
      run_wake();
      run_done = 1;
    end
  end

  initial begin : process_core_reset
    wait (run_start);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1;
    end
  end

  initial begin : process_core_reset_copy
    wait (run_start);
    if (test_name == "core_reset_copy") begin
      run_core_reset_copy();
      run_done = 1;
    end
  end

  initial begin : process_reg_reset
    wait (run_start);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      run_done = 1;
    end
  end

  initial begin : process_reg_reset_access
    wait (run_start);
    if (test_name == "reg_reset_access") begin
      run_reg_reset_access();
      run_done = 1;
    end
  end

  initial begin : process_backpressure
    wait (run_start);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

  initial begin : process_overflow
    wait (run_start);
    if (test_name == "overflow") begin
      run_overflow();
      run_done = 1;
    end
  end

  initial begin : process_profiles
    wait (run_start);
    if (test_name == "profiles") begin
      run_profiles();
      run_done = 1;
    end
  end

  initial begin : process_records
    wait (run_start);
    if (test_name == "records") begin
      run_records();
      run_done = 1;
    end
  end

  initial begin : process_bist
    wait (run_start);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1;
    end
  end

  initial begin : process_coherence
    wait (run_start);
    if (test_name == "coherence") begin
      run_coherence();
      run_done = 1;
    end
  end

endmodule
