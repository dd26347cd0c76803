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

    assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
