// Depth file and merged depth update
module mir_depth_file (
    input  wire          enq_clk,
    input  wire          deq_clk,
    input  wire          depth_clk,
    input  wire          root_clk,
    input  wire          rst_n,
    input  wire          test_enable,

    input  wire [5:0]    enq_event_queue,
    input  wire          enq_c1_event,
    input  wire [5:0]    enq_c1_queue,
    input  wire [13:0]   enq_c1_length,
    input  wire          enq_c2_event,
    input  wire [5:0]    enq_c2_queue,
    output reg  [23:0]   enq_depth_before,
    output reg  [23:0]   enq_depth_after,

    input  wire [5:0]    deq_event_queue,
    input  wire          deq_c1_event,
    input  wire [5:0]    deq_c1_queue,
    input  wire [13:0]   deq_c1_length,
    input  wire          deq_c2_event,
    input  wire [5:0]    deq_c2_queue,
    output reg  [23:0]   deq_depth_before,
    output reg  [23:0]   deq_depth_after,

    output reg  [15:0]   saturation_count,

    input  wire [5:0]    read_queue,
    output wire [23:0]   read_depth,
    output wire [1023:0] snapshot_depths
);

    wire [23:0] depth [0:63];

    reg  [23:0] enq_c1_depth;
    reg  [23:0] enq_c2_depth;
    reg  [14:0] enq_c2_delta;
    reg         enq_c2_from_enq;
    reg         enq_c2_from_deq;

    reg  [23:0] deq_c1_depth;
    reg  [23:0] deq_c2_depth;
    reg  [14:0] deq_c2_delta;
    reg         deq_c2_from_enq;
    reg         deq_c2_from_deq;
    reg         deq_saturated;

    reg         last_enq_valid;
    reg  [5:0]  last_enq_queue;
    reg  [23:0] last_enq_depth;
    reg         last_deq_valid;
    reg  [5:0]  last_deq_queue;
    reg  [23:0] last_deq_depth;

    // Read in C1 from the port register
    always @(posedge enq_clk) begin
        enq_c1_depth <= depth[enq_event_queue];
    end

    always @(posedge deq_clk) begin
        deq_c1_depth <= depth[deq_event_queue];
    end

    // Merge both sides of one queue
    wire        same_queue  = enq_c1_event & deq_c1_event & (enq_c1_queue == deq_c1_queue);
    wire [14:0] enq_length  = {1'b0, enq_c1_length};
    wire [14:0] deq_length  = {1'b0, deq_c1_length};
    wire [14:0] both_delta  = enq_length - deq_length;

    // Bypass the last write edge
    wire enq_last_enq = last_enq_valid & (last_enq_queue == enq_c1_queue);
    wire enq_last_deq = last_deq_valid & (last_deq_queue == enq_c1_queue);
    wire deq_last_enq = last_enq_valid & (last_enq_queue == deq_c1_queue);
    wire deq_last_deq = last_deq_valid & (last_deq_queue == deq_c1_queue);

    // C2 registers, with the next edge's writes flagged for C3
    always @(posedge enq_clk) begin
        enq_c2_depth    <= enq_last_enq ? last_enq_depth : enq_last_deq ? last_deq_depth : enq_c1_depth;
        enq_c2_delta    <= same_queue ? both_delta : enq_length;
        enq_c2_from_enq <= enq_c2_event & (enq_c2_queue == enq_c1_queue);
        enq_c2_from_deq <= deq_c2_event & (deq_c2_queue == enq_c1_queue);
    end

    always @(posedge deq_clk) begin
        deq_c2_depth    <= deq_last_enq ? last_enq_depth : deq_last_deq ? last_deq_depth : deq_c1_depth;
        deq_c2_delta    <= same_queue ? both_delta : 15'd0 - deq_length;
        deq_c2_from_enq <= enq_c2_event & (enq_c2_queue == deq_c1_queue);
        deq_c2_from_deq <= deq_c2_event & (deq_c2_queue == deq_c1_queue);
    end

    // Bypass, add and saturate in C3.
    // A negative delta without a carry out is a result below zero. A positive one wraps.
    // The reset clears through the same select, which also resets the depth file below.
    wire [23:0] enq_base       = enq_c2_from_enq ? last_enq_depth : enq_c2_from_deq ? last_deq_depth : enq_c2_depth;
    wire [24:0] enq_sum        = {1'b0, enq_base} + {1'b0, {9{enq_c2_delta[14]}}, enq_c2_delta};
    wire        enq_below_zero = enq_c2_delta[14] & ~enq_sum[24];
    wire [23:0] enq_result     = (enq_below_zero | ~rst_n) ? 24'd0 : enq_sum[23:0];

    wire [23:0] deq_base       = deq_c2_from_enq ? last_enq_depth : deq_c2_from_deq ? last_deq_depth : deq_c2_depth;
    wire [24:0] deq_sum        = {1'b0, deq_base} + {1'b0, {9{deq_c2_delta[14]}}, deq_c2_delta};
    wire        deq_below_zero = deq_c2_delta[14] & ~deq_sum[24];
    wire [23:0] deq_result     = (deq_below_zero | ~rst_n) ? 24'd0 : deq_sum[23:0];

    always @(posedge enq_clk) begin
        enq_depth_before <= enq_base;
        enq_depth_after  <= enq_result;
    end

    always @(posedge deq_clk) begin
        deq_depth_before <= deq_base;
        deq_depth_after  <= deq_result;
    end

    // Write the depth file. The reset arrives as zero write data, so an entry needs no reset
    // or hold logic of its own. Each entry gate hangs on the root clock, beside the shadow's word
    // gates, so that a depth word and the shadow flops that copy it sit at the same gate depth.
    genvar q;
    generate
        for (q = 0; q < 64; q = q + 1) begin : g_queue
            localparam [5:0] QUEUE = q;
            wire       enq_hit = enq_c2_event && enq_c2_queue == QUEUE;
            wire       deq_hit = deq_c2_event && deq_c2_queue == QUEUE;
            wire       entry_clk;
            reg [23:0] value;

            mir_clock_gate u_entry_gate (
                .clk         (root_clk),
                .enable      (~rst_n | enq_hit | deq_hit),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            // Both sides carry the same merged value when they meet on one entry
            always @(posedge entry_clk) begin
                value <= deq_hit ? deq_result : enq_result;
            end

            assign depth[q] = value;
            assign snapshot_depths[16*q+15:16*q] = value[23:8];
        end
    endgenerate

    // Keep the last write edge
    always @(posedge depth_clk) begin
        if (!rst_n) begin
            last_enq_valid <= 1'b0;
            last_deq_valid <= 1'b0;
        end else begin
            last_enq_valid <= enq_c2_event;
            last_deq_valid <= deq_c2_event;
        end
    end

    always @(posedge depth_clk) begin
        last_enq_queue <= enq_c2_queue;
        last_enq_depth <= enq_result;
        last_deq_queue <= deq_c2_queue;
        last_deq_depth <= deq_result;
    end

    // Count saturations
    always @(posedge deq_clk) begin
        if (!rst_n)
            deq_saturated <= 1'b0;
        else
            deq_saturated <= deq_c2_event & deq_below_zero;
    end

    always @(posedge deq_clk) begin
        if (!rst_n)
            saturation_count <= 16'd0;
        else if (deq_saturated)
            saturation_count <= saturation_count + 16'd1;
    end

    assign read_depth = depth[read_queue];

endmodule
