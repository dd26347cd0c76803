module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    // both edges pass the two flops, so assertion is as clean as release
    logic meta;
    logic held;

    always_ff @(posedge clk) begin
        meta <= rst_in_n;
        held <= meta;
    end

    // The bypass is a mux cell of its own. Synthesis once built it with the consensus term of
    // held and the raw reset, through which the raw reset reached every register in functional mode.
    sg13g2_mux2_1 u_bypass (
        .A0 (held),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
