module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;
    logic held;

    always_ff @(posedge clk) begin
        meta <= d;
        held <= meta;
    end

    assign q = held;

endmodule
