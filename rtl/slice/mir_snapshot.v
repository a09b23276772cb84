// Snapshot shadow and stream
module mir_snapshot (
    input  wire          clk,
    input  wire          shadow_enable,
    input  wire          test_enable,
    input  wire          rst_n,
    input  wire          request,
    input  wire [1:0]    delay,
    input  wire [1023:0] depths,
    output reg  [31:0]   snap_data,
    output wire          busy
);

    reg [1023:0] shadow;
    reg          waiting;
    reg          streaming;
    reg [1:0]    countdown;
    reg [4:0]    word;

    // Copy the depths on the edge after a request. One gate for each 32-bit word keeps the shadow
    // flops at the same gate depth as the depth words that they copy.
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_word
            wire word_clk;

            mir_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (shadow_enable),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                shadow[32*index +: 32] <= depths[32*index +: 32];
            end
        end
    endgenerate

    // Wait slice_id cycles, then send 32 words
    wire send = streaming | (waiting & (countdown == 2'd0));

    assign busy = waiting | streaming;

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting   <= 1'b0;
            streaming <= 1'b0;
        end else if (request) begin
            waiting   <= 1'b1;
            streaming <= 1'b0;
        end else if (send) begin
            waiting   <= 1'b0;
            streaming <= word != 5'd31;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            countdown <= delay;
            word      <= 5'd0;
        end else if (send) begin
            word      <= word + 5'd1;
        end else if (waiting) begin
            countdown <= countdown - 2'd1;
        end
    end

    // Send one word a cycle
    always @(posedge clk) begin
        if (send)
            snap_data <= shadow[32*word +: 32];
    end

endmodule
