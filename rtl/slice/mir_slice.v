// Okapi-MIR slice
module mir_slice #(
    parameter NUM_PROFILES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  slice_id,

    input  wire        evt_enq_valid,
    input  wire [63:0] evt_enq_data,
    input  wire        evt_deq_valid,
    input  wire [63:0] evt_deq_data,

    output wire        trig_valid,
    output wire [63:0] trig_data,
    input  wire        trig_ready,

    input  wire        snap_req,
    output wire [31:0] snap_data,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Gated clocks
    wire root_clk;
    wire enq_clk;
    wire deq_clk;
    wire depth_clk;
    wire cfg_clk;
    wire trigger_clk;
    wire bist_clk;
    wire stream_clk;

    // Enqueue pipeline
    wire [4:0]  enq_select;
    wire [4:0]  enq_index;
    wire [23:0] enq_on;
    wire [23:0] enq_off;
    wire        enq_c1_event;
    wire [5:0]  enq_c1_queue;
    wire [13:0] enq_c1_length;
    wire        enq_c2_event;
    wire [5:0]  enq_c2_queue;
    wire [23:0] enq_depth_before;
    wire [23:0] enq_depth_after;
    wire        enq_read_enable;
    wire [5:0]  enq_read_address;
    wire [63:0] enq_read_data;
    wire        enq_write_enable;
    wire [5:0]  enq_write_address;
    wire [63:0] enq_write_data;
    wire        enq_macro_read;
    wire        enq_macro_write;
    wire        enq_record_valid;
    wire        enq_record_read_only;
    wire        enq_record_tag;
    wire [5:0]  enq_record_queue;
    wire [63:0] enq_record_word;
    wire        enq_trigger_valid;
    wire [5:0]  enq_trigger_queue;
    wire [23:0] enq_trigger_depth;
    wire [19:0] enq_trigger_latency;
    wire [3:0]  enq_trigger_count;
    wire        enq_busy;
    wire        enq_issue;

    // Dequeue pipeline
    wire [4:0]  deq_select;
    wire [4:0]  deq_index;
    wire [23:0] deq_on;
    wire [23:0] deq_off;
    wire        deq_c1_event;
    wire [5:0]  deq_c1_queue;
    wire [13:0] deq_c1_length;
    wire        deq_c2_event;
    wire [5:0]  deq_c2_queue;
    wire [23:0] deq_depth_before;
    wire [23:0] deq_depth_after;
    wire        deq_read_enable;
    wire [5:0]  deq_read_address;
    wire [63:0] deq_read_data;
    wire        deq_write_enable;
    wire [5:0]  deq_write_address;
    wire [63:0] deq_write_data;
    wire        deq_macro_read;
    wire        deq_macro_write;
    wire        deq_record_valid;
    wire        deq_record_read_only;
    wire        deq_record_tag;
    wire [5:0]  deq_record_queue;
    wire [63:0] deq_record_word;
    wire        deq_trigger_valid;
    wire [5:0]  deq_trigger_queue;
    wire [23:0] deq_trigger_depth;
    wire [19:0] deq_trigger_latency;
    wire [3:0]  deq_trigger_count;
    wire        deq_busy;
    wire        deq_issue;

    // Shared state
    wire [15:0]   saturation_count;
    wire [15:0]   drop_count;
    wire [23:0]   depth_data;
    wire [31:0]   profile_data;
    wire [1023:0] snapshot_depths;
    wire          snap_busy;
    wire [5:0]    record_queue;
    wire          record_side;
    wire          record_tag;
    wire          record_waiting;
    wire          record_pending;
    wire          bist_start;
    wire          bist_busy;
    wire          bist_done;
    wire          bist_read_enable;
    wire          bist_write_enable;
    wire [5:0]    bist_address;
    wire          bist_write_value;
    wire          enq_failed;
    wire          deq_failed;

    // Port registers on the free-running clock
    reg        rst_n_c0;
    reg [1:0]  slice_id_c0;
    reg        enq_valid_c0;
    reg [5:0]  enq_queue_c0;
    reg [13:0] enq_length_c0;
    reg        deq_valid_c0;
    reg [5:0]  deq_queue_c0;
    reg [13:0] deq_length_c0;
    reg [19:0] deq_latency_c0;
    reg        trig_ready_c0;
    reg        snap_req_c0;
    reg        cfg_req_c0;
    reg        cfg_write_c0;
    reg [11:0] cfg_addr_c0;
    reg [31:0] cfg_wdata_c0;

    always @(posedge clk) begin
        rst_n_c0       <= rst_n;
        slice_id_c0    <= slice_id;
        enq_queue_c0   <= evt_enq_data[5:0];
        enq_length_c0  <= evt_enq_data[19:6];
        deq_queue_c0   <= evt_deq_data[5:0];
        deq_length_c0  <= evt_deq_data[19:6];
        deq_latency_c0 <= evt_deq_data[39:20];
        cfg_write_c0   <= cfg_write;
        cfg_addr_c0    <= cfg_addr;
        cfg_wdata_c0   <= cfg_wdata;
    end

    // Refuse everything in reset and events in BIST
    always @(posedge clk) begin
        if (!rst_n_c0) begin
            enq_valid_c0  <= 1'b0;
            deq_valid_c0  <= 1'b0;
            trig_ready_c0 <= 1'b0;
            snap_req_c0   <= 1'b0;
            cfg_req_c0    <= 1'b0;
        end else begin
            enq_valid_c0  <= evt_enq_valid & ~bist_busy;
            deq_valid_c0  <= evt_deq_valid & ~bist_busy;
            trig_ready_c0 <= trig_ready;
            snap_req_c0   <= snap_req;
            cfg_req_c0    <= cfg_req;
        end
    end

    // Gate requests
    wire reset           = ~rst_n_c0;
    wire enq_request     = enq_valid_c0 | (record_waiting & ~record_side) | enq_busy | bist_busy;
    wire deq_request     = deq_valid_c0 | (record_waiting & record_side) | deq_busy | bist_busy;
    wire depth_request   = enq_c2_event | deq_c2_event;
    wire shadow_request  = snap_req_c0;
    wire cfg_request     = cfg_req_c0 | cfg_ack | record_pending;
    wire bist_request    = bist_start | bist_busy;
    wire trigger_request = enq_busy | deq_busy | trig_valid;
    wire stream_request  = snap_req_c0 | snap_busy;

    // Open every gate in reset
    wire enq_enable     = reset | enq_request;
    wire deq_enable     = reset | deq_request;
    wire depth_enable   = reset | depth_request;
    wire shadow_enable  = reset | shadow_request;
    wire cfg_enable     = reset | cfg_request;
    wire bist_enable    = reset | bist_request;
    wire trigger_enable = reset | trigger_request;
    wire stream_enable  = reset | stream_request;
    wire root_enable    = enq_enable | deq_enable | depth_enable | cfg_enable | bist_enable | trigger_enable;

    // Tie the test enable to both test inputs. Every gate then passes shift and capture edges
    // whatever its functional enable holds.
    wire test_enable = test_mode | scan_en;

    // Clock gate tree. The snapshot has a gate of its own beside the root, because every slice streams
    // for 33 cycles of each trigger, and an idle slice's root must stay shut while it does.
    mir_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (stream_enable),
        .test_enable (test_enable),
        .gated_clk   (stream_clk)
    );

    mir_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (test_enable),
        .gated_clk   (root_clk)
    );

    mir_clock_gate u_enq_gate (
        .clk         (root_clk),
        .enable      (enq_enable),
        .test_enable (test_enable),
        .gated_clk   (enq_clk)
    );

    mir_clock_gate u_deq_gate (
        .clk         (root_clk),
        .enable      (deq_enable),
        .test_enable (test_enable),
        .gated_clk   (deq_clk)
    );

    mir_clock_gate u_depth_gate (
        .clk         (root_clk),
        .enable      (depth_enable),
        .test_enable (test_enable),
        .gated_clk   (depth_clk)
    );

    mir_clock_gate u_trigger_gate (
        .clk         (root_clk),
        .enable      (trigger_enable),
        .test_enable (test_enable),
        .gated_clk   (trigger_clk)
    );

    mir_clock_gate u_cfg_gate (
        .clk         (root_clk),
        .enable      (cfg_enable),
        .test_enable (test_enable),
        .gated_clk   (cfg_clk)
    );

    mir_clock_gate u_bist_gate (
        .clk         (root_clk),
        .enable      (bist_enable),
        .test_enable (test_enable),
        .gated_clk   (bist_clk)
    );

    // Pipelines
    mir_record_pipe #(
        .DEQUEUE (0)
    ) u_enq_pipe (
        .clk                (enq_clk),
        .rst_n              (rst_n_c0),
        .clear_records      (bist_busy),
        .event_valid        (enq_valid_c0),
        .event_queue        (enq_queue_c0),
        .event_length       (enq_length_c0),
        .event_latency      (20'd0),
        .issue              (enq_issue),
        .issue_queue        (record_queue),
        .issue_tag          (record_tag),
        .profile_select     (enq_select),
        .profile_index      (enq_index),
        .level_on           (enq_on),
        .level_off          (enq_off),
        .c1_event           (enq_c1_event),
        .c1_queue           (enq_c1_queue),
        .c1_length          (enq_c1_length),
        .c2_event           (enq_c2_event),
        .c2_queue           (enq_c2_queue),
        .depth_before       (enq_depth_before),
        .depth_after        (enq_depth_after),
        .bank_read_enable   (enq_read_enable),
        .bank_read_address  (enq_read_address),
        .bank_read_data     (enq_read_data),
        .bank_write_enable  (enq_write_enable),
        .bank_write_address (enq_write_address),
        .bank_write_data    (enq_write_data),
        .c3_valid           (enq_record_valid),
        .c3_read_only       (enq_record_read_only),
        .c3_tag             (enq_record_tag),
        .c3_queue           (enq_record_queue),
        .record_word        (enq_record_word),
        .trigger_valid      (enq_trigger_valid),
        .trigger_queue      (enq_trigger_queue),
        .trigger_depth      (enq_trigger_depth),
        .trigger_latency    (enq_trigger_latency),
        .trigger_count      (enq_trigger_count),
        .busy               (enq_busy)
    );

    mir_record_pipe #(
        .DEQUEUE (1)
    ) u_deq_pipe (
        .clk                (deq_clk),
        .rst_n              (rst_n_c0),
        .clear_records      (bist_busy),
        .event_valid        (deq_valid_c0),
        .event_queue        (deq_queue_c0),
        .event_length       (deq_length_c0),
        .event_latency      (deq_latency_c0),
        .issue              (deq_issue),
        .issue_queue        (record_queue),
        .issue_tag          (record_tag),
        .profile_select     (deq_select),
        .profile_index      (deq_index),
        .level_on           (deq_on),
        .level_off          (deq_off),
        .c1_event           (deq_c1_event),
        .c1_queue           (deq_c1_queue),
        .c1_length          (deq_c1_length),
        .c2_event           (deq_c2_event),
        .c2_queue           (deq_c2_queue),
        .depth_before       (deq_depth_before),
        .depth_after        (deq_depth_after),
        .bank_read_enable   (deq_read_enable),
        .bank_read_address  (deq_read_address),
        .bank_read_data     (deq_read_data),
        .bank_write_enable  (deq_write_enable),
        .bank_write_address (deq_write_address),
        .bank_write_data    (deq_write_data),
        .c3_valid           (deq_record_valid),
        .c3_read_only       (deq_record_read_only),
        .c3_tag             (deq_record_tag),
        .c3_queue           (deq_record_queue),
        .record_word        (deq_record_word),
        .trigger_valid      (deq_trigger_valid),
        .trigger_queue      (deq_trigger_queue),
        .trigger_depth      (deq_trigger_depth),
        .trigger_latency    (deq_trigger_latency),
        .trigger_count      (deq_trigger_count),
        .busy               (deq_busy)
    );

    // Record banks
    mir_bank u_enq_bank (
        .clk                (enq_clk),
        .read_enable        (enq_read_enable),
        .read_address       (enq_read_address),
        .read_data          (enq_read_data),
        .write_enable       (enq_write_enable),
        .write_address      (enq_write_address),
        .write_data         (enq_write_data),
        .bist_mode          (bist_busy),
        .bist_read_enable   (bist_read_enable),
        .bist_write_enable  (bist_write_enable),
        .bist_address       (bist_address),
        .bist_data          (bist_write_value),
        .macro_read_enable  (enq_macro_read),
        .macro_write_enable (enq_macro_write)
    );

    mir_bank u_deq_bank (
        .clk                (deq_clk),
        .read_enable        (deq_read_enable),
        .read_address       (deq_read_address),
        .read_data          (deq_read_data),
        .write_enable       (deq_write_enable),
        .write_address      (deq_write_address),
        .write_data         (deq_write_data),
        .bist_mode          (bist_busy),
        .bist_read_enable   (bist_read_enable),
        .bist_write_enable  (bist_write_enable),
        .bist_address       (bist_address),
        .bist_data          (bist_write_value),
        .macro_read_enable  (deq_macro_read),
        .macro_write_enable (deq_macro_write)
    );

    // Depth file
    mir_depth_file u_depth_file (
        .enq_clk          (enq_clk),
        .deq_clk          (deq_clk),
        .depth_clk        (depth_clk),
        .root_clk         (root_clk),
        .rst_n            (rst_n_c0),
        .test_enable      (test_enable),
        .enq_event_queue  (enq_queue_c0),
        .enq_c1_event     (enq_c1_event),
        .enq_c1_queue     (enq_c1_queue),
        .enq_c1_length    (enq_c1_length),
        .enq_c2_event     (enq_c2_event),
        .enq_c2_queue     (enq_c2_queue),
        .enq_depth_before (enq_depth_before),
        .enq_depth_after  (enq_depth_after),
        .deq_event_queue  (deq_queue_c0),
        .deq_c1_event     (deq_c1_event),
        .deq_c1_queue     (deq_c1_queue),
        .deq_c1_length    (deq_c1_length),
        .deq_c2_event     (deq_c2_event),
        .deq_c2_queue     (deq_c2_queue),
        .deq_depth_before (deq_depth_before),
        .deq_depth_after  (deq_depth_after),
        .saturation_count (saturation_count),
        .read_queue       (cfg_addr_c0[5:0]),
        .read_depth       (depth_data),
        .snapshot_depths  (snapshot_depths)
    );

    // Profiles
    mir_profiles #(
        .NUM_PROFILES (NUM_PROFILES)
    ) u_profiles (
        .clk          (root_clk),
        .rst_n        (rst_n_c0),
        .test_enable  (test_enable),
        .write_enable (cfg_req_c0 & cfg_write_c0),
        .address      (cfg_addr_c0),
        .write_data   (cfg_wdata_c0[23:0]),
        .read_data    (profile_data),
        .enq_queue    (enq_queue_c0),
        .enq_select   (enq_select),
        .deq_queue    (deq_queue_c0),
        .deq_select   (deq_select),
        .enq_index    (enq_index),
        .enq_on       (enq_on),
        .enq_off      (enq_off),
        .deq_index    (deq_index),
        .deq_on       (deq_on),
        .deq_off      (deq_off)
    );

    // Trigger queue
    mir_trigger_queue u_trigger_queue (
        .clk                     (trigger_clk),
        .rst_n                   (rst_n_c0),
        .ready                   (trig_ready_c0),
        .depth_trigger_valid     (enq_trigger_valid),
        .depth_trigger_queue     (enq_trigger_queue),
        .depth_trigger_depth     (enq_trigger_depth),
        .depth_trigger_latency   (enq_trigger_latency),
        .depth_trigger_count     (enq_trigger_count),
        .latency_trigger_valid   (deq_trigger_valid),
        .latency_trigger_queue   (deq_trigger_queue),
        .latency_trigger_depth   (deq_trigger_depth),
        .latency_trigger_latency (deq_trigger_latency),
        .latency_trigger_count   (deq_trigger_count),
        .trig_valid              (trig_valid),
        .trig_data               (trig_data),
        .drop_count              (drop_count)
    );

    // Snapshot
    mir_snapshot u_snapshot (
        .clk           (stream_clk),
        .shadow_enable (shadow_enable),
        .test_enable   (test_enable),
        .rst_n         (rst_n_c0),
        .request       (snap_req_c0),
        .delay         (slice_id_c0),
        .depths        (snapshot_depths),
        .snap_data     (snap_data),
        .busy          (snap_busy)
    );

    // Registers
    mir_slice_regs u_regs (
        .cfg_clk              (cfg_clk),
        .rst_n                (rst_n_c0),
        .request              (cfg_req_c0),
        .write                (cfg_write_c0),
        .address              (cfg_addr_c0),
        .write_data           (cfg_wdata_c0),
        .cfg_ack              (cfg_ack),
        .cfg_rdata            (cfg_rdata),
        .profile_data         (profile_data),
        .depth_data           (depth_data),
        .slice_number         (slice_id_c0),
        .drop_count           (drop_count),
        .saturation_count     (saturation_count),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .enq_failed           (enq_failed),
        .deq_failed           (deq_failed),
        .bist_start           (bist_start),
        .enq_event            (enq_valid_c0),
        .deq_event            (deq_valid_c0),
        .enq_issue            (enq_issue),
        .deq_issue            (deq_issue),
        .record_queue         (record_queue),
        .record_side          (record_side),
        .record_tag           (record_tag),
        .record_waiting       (record_waiting),
        .record_pending       (record_pending),
        .enq_record_valid     (enq_record_valid),
        .enq_record_read_only (enq_record_read_only),
        .enq_record_tag       (enq_record_tag),
        .enq_record_queue     (enq_record_queue),
        .enq_record_word      (enq_record_word),
        .deq_record_valid     (deq_record_valid),
        .deq_record_read_only (deq_record_read_only),
        .deq_record_tag       (deq_record_tag),
        .deq_record_queue     (deq_record_queue),
        .deq_record_word      (deq_record_word)
    );

    // Memory BIST
    mir_bist u_bist (
        .clk           (bist_clk),
        .rst_n         (rst_n_c0),
        .start         (bist_start),
        .enq_read_data (enq_read_data),
        .deq_read_data (deq_read_data),
        .busy          (bist_busy),
        .read_enable   (bist_read_enable),
        .write_enable  (bist_write_enable),
        .address       (bist_address),
        .write_value   (bist_write_value),
        .done          (bist_done),
        .enq_failed    (enq_failed),
        .deq_failed    (deq_failed)
    );

    // Chains are stitched by the flow
    assign scan_out = 8'd0;

    // Branch gates open only under an open root
    assert property (@(posedge clk) !enq_enable || root_enable);
    assert property (@(posedge clk) !deq_enable || root_enable);
    assert property (@(posedge clk) !depth_enable || root_enable);
    assert property (@(posedge clk) !cfg_enable || root_enable);
    assert property (@(posedge clk) !bist_enable || root_enable);
    assert property (@(posedge clk) !trigger_enable || root_enable);

    // The shadow copies and the stream advances only while the stream gate is open
    assert property (@(posedge clk) !shadow_enable || stream_enable);
    assert property (@(posedge clk) !snap_busy || stream_enable);

    // Triggers reach the queue only while its gate is open
    assert property (@(posedge clk) !(enq_trigger_valid || deq_trigger_valid) || trigger_enable);

    // Bank enables only for an event, a record read or BIST
    assert property (@(posedge clk) !enq_macro_read || (enq_valid_c0 || (record_waiting && !record_side) || bist_busy));
    assert property (@(posedge clk) !deq_macro_read || (deq_valid_c0 || (record_waiting && record_side) || bist_busy));
    assert property (@(posedge clk) !enq_macro_write || (enq_busy || bist_busy));
    assert property (@(posedge clk) !deq_macro_write || (deq_busy || bist_busy));

endmodule
