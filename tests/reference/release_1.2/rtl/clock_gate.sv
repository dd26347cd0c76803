module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // the clock runs through reset, so that every register behind the gate is cleared at an edge
    sg13g2_slgcp_1 u_cell (
        .GATE (enable | ~rst_n),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
