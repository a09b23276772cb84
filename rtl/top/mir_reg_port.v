// Register port
module mir_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    output wire        start,
    output reg         request_write,
    output reg  [15:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        done,
    input  wire [31:0] done_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT_ACK = 2'd1;
    localparam [1:0] HOLD_ACK = 2'd2;
    localparam [1:0] WAIT_DROP = 2'd3;

    reg  [1:0]  state;
    reg         request;
    reg         core_ack;
    reg  [31:0] core_rdata;
    reg         busy;
    reg         ack;
    reg         req_seen;
    wire        reg_reset_n;
    wire        ack_sync;
    wire        request_sync;

    // Synchronize the register reset and the core acknowledge
    mir_sync u_reset_sync (
        .clk      (reg_clk),
        .async_in (reg_rst_n),
        .sync_out (reg_reset_n)
    );

    mir_sync u_ack_sync (
        .clk      (reg_clk),
        .async_in (core_ack),
        .sync_out (ack_sync)
    );

    // Run the four-phase handshake on the register clock
    // reg_ack stays high after reg_req falls until the core side has dropped its
    // acknowledge, so that a new request always finds the crossing idle. A register
    // reset starts in WAIT_DROP for the same reason, since the core may still be
    // answering the abandoned access.
    // The synchronized reset reaches the handshake two edges after the pin, one edge
    // after the first cycle in which a request may follow a reset of one edge. A
    // request is therefore taken only once reg_req has been high at two edges, so
    // that such a request waits for the synchronized reset instead of reaching the
    // core side and being cut by it, and reg_ack is forced low while the synchronized
    // reset is low, so that it is low in that first cycle.
    wire load_request = (state == IDLE) && reg_req && req_seen && !ack_sync;
    wire load_rdata = (state == WAIT_ACK) && ack_sync;

    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            state <= WAIT_DROP;
            request <= 1'b0;
            ack <= 1'b0;
            req_seen <= 1'b0;
        end else begin
            req_seen <= reg_req;
            case (state)
                IDLE: begin
                    if (load_request) begin
                        request <= 1'b1;
                        state <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (ack_sync) begin
                        ack <= 1'b1;
                        state <= HOLD_ACK;
                    end
                end
                HOLD_ACK: begin
                    if (!reg_req) begin
                        request <= 1'b0;
                        state <= WAIT_DROP;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign reg_ack = ack && reg_reset_n;

    // Gate the held request and the read data
    // scan_en opens the gate for shift and leaves capture to the enable
    wire hold_clk;
    mir_clock_gate u_clock_gate (
        .clk         (reg_clk),
        .enable      (load_request || load_rdata),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // Hold the request for the core side and return the read data
    always @(posedge hold_clk) begin
        if (load_request) begin
            request_write <= reg_write;
            request_addr <= reg_addr;
            request_wdata <= reg_wdata;
        end
        if (load_rdata)
            reg_rdata <= core_rdata;
    end

    // Synchronize the request into the core domain
    mir_sync u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    // Start an access once the core is out of reset
    // The acknowledge and the read data clear only while the synchronized request
    // is low, never on a core reset, so a raised acknowledge stays until the
    // request falls. A request seen during a core reset waits for its end, and an
    // access that a core reset cut short, even in its last cycle, is started again.
    assign start = request_sync && !core_ack && !busy && core_rst_n;

    always @(posedge clk) begin
        if (!request_sync) begin
            core_ack <= 1'b0;
            core_rdata <= 32'd0;
        end else if (done && core_rst_n) begin
            core_ack <= 1'b1;
            core_rdata <= done_rdata;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            busy <= 1'b0;
        else
            busy <= (busy || start) && !done;
    end

endmodule
