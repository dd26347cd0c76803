module sram_256x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] dout;
    logic        read_done;
    logic        capture_clk;
    logic        read_clk;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // capture the word at the edge after the read, straight from the macro pins
    clock_gate u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable | read_done),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= enable & ~write;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= '0;
        else
            rdata <= dout;
    end

endmodule
