// Sequential cells for netlist simulation
`timescale 1ns/1ps

// Scan flop, inverted output
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;

    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;

    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;

    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
