// Slice registers and record reads
module mir_slice_regs (
    input  wire        cfg_clk,
    input  wire        rst_n,

    // Configuration port, registered at the pins
    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    // Read sources
    input  wire [31:0] profile_data,
    input  wire [23:0] depth_data,
    input  wire [1:0]  slice_number,
    input  wire [15:0] drop_count,
    input  wire [15:0] saturation_count,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        enq_failed,
    input  wire        deq_failed,
    output reg         bist_start,

    // Posted record read
    input  wire        enq_event,
    input  wire        deq_event,
    output wire        enq_issue,
    output wire        deq_issue,
    output reg  [5:0]  record_queue,
    output reg         record_side,
    output reg         record_tag,
    output reg         record_waiting,
    output reg         record_pending,

    input  wire        enq_record_valid,
    input  wire        enq_record_read_only,
    input  wire        enq_record_tag,
    input  wire [5:0]  enq_record_queue,
    input  wire [63:0] enq_record_word,
    input  wire        deq_record_valid,
    input  wire        deq_record_read_only,
    input  wire        deq_record_tag,
    input  wire [5:0]  deq_record_queue,
    input  wire [63:0] deq_record_word
);

    reg [63:0] record_data;
    reg [31:0] read_value;

    wire write_access  = request & write;
    wire read_access   = request & ~write;
    wire register_hit  = address[11:3] == 9'd0;
    wire profile_space = (address[11:8] == 4'h0) && (address[7:6] != 2'b00);
    wire depth_hit     = address[11:6] == 6'b000100;
    wire select_write  = write_access & (address == 12'h003);

    // Read multiplexer
    always @(*) begin
        read_value = 32'd0;
        if (register_hit) begin
            case (address[2:0])
                3'd0:    read_value = {22'd0, slice_number, 3'd0, deq_failed, enq_failed, bist_done, bist_busy, record_pending};
                3'd1:    read_value = {16'd0, drop_count};
                3'd2:    read_value = {16'd0, saturation_count};
                3'd3:    read_value = {23'd0, record_side, 2'd0, record_queue};
                3'd4:    read_value = record_data[31:0];
                3'd5:    read_value = record_data[63:32];
                default: read_value = 32'd0;
            endcase
        end else if (profile_space) begin
            read_value = profile_data;
        end else if (depth_hit) begin
            read_value = {8'd0, depth_data};
        end
    end

    // Acknowledge
    always @(posedge cfg_clk) begin
        if (!rst_n)
            cfg_ack <= 1'b0;
        else
            cfg_ack <= request;
    end

    always @(posedge cfg_clk) begin
        cfg_rdata <= read_access ? read_value : 32'd0;
    end

    // RECORD_SELECT
    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            record_queue <= 6'd0;
            record_side  <= 1'b0;
        end else if (select_write) begin
            record_queue <= write_data[5:0];
            record_side  <= write_data[8];
        end
    end

    // BIST_CONTROL
    always @(posedge cfg_clk) begin
        if (!rst_n)
            bist_start <= 1'b0;
        else
            bist_start <= write_access & (address == 12'h006) & write_data[0];
    end

    // Issue a posted read in a free slot
    assign enq_issue = record_waiting & ~record_side & ~enq_event & ~bist_busy;
    assign deq_issue = record_waiting & record_side & ~deq_event & ~bist_busy;

    // Capture from the read issued for this select, or from the queue's next record write.
    // The tag marks what entered C1 after the select, so an event already in flight never serves it.
    wire enq_match   = (enq_record_tag == record_tag) & (enq_record_read_only | (enq_record_queue == record_queue));
    wire deq_match   = (deq_record_tag == record_tag) & (deq_record_read_only | (deq_record_queue == record_queue));
    wire enq_capture = ~select_write & record_pending & ~record_side & enq_record_valid & enq_match;
    wire deq_capture = ~select_write & record_pending & record_side & deq_record_valid & deq_match;

    // A new select replaces a pending read
    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            record_pending <= 1'b0;
            record_waiting <= 1'b0;
            record_tag     <= 1'b0;
        end else if (select_write) begin
            record_pending <= 1'b1;
            record_waiting <= 1'b1;
            record_tag     <= ~record_tag;
        end else if (enq_capture || deq_capture) begin
            record_pending <= 1'b0;
            record_waiting <= 1'b0;
        end else if (enq_issue || deq_issue) begin
            record_waiting <= 1'b0;
        end
    end

    // RECORD_LO and RECORD_HI
    always @(posedge cfg_clk) begin
        if (!rst_n)
            record_data <= 64'd0;
        else if (enq_capture)
            record_data <= enq_record_word;
        else if (deq_capture)
            record_data <= deq_record_word;
    end

endmodule
