// The 512-word report buffer. The macro's access at the slow corner is longer than a clock period,
// so a read takes two cycles: the word is captured on the second edge after the read, and the
// macro's path to the capture registers is a multicycle path of 2 (constraints). Its output changes
// only on a read (this wrapper never writes through), so the word holds for both cycles as long as
// no read follows a read in the next cycle; the users of the buffer keep that rule, and the
// assertion below checks it in every simulation.
module sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    output logic        reading
);

    logic [63:0] dout;
    logic        read_due;
    logic        capture_clk;
    logic        read_clk;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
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
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // reading: the macro was read at the last edge; read_due: at the edge before that
    clock_gate u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable | reading | read_due),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_due <= 1'b0;
        end else begin
            reading <= enable & ~write;
            read_due <= reading;
        end
    end

    // capture at the second edge after the read, straight from the macro pins
    clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_due),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= '0;
        else
            rdata <= dout;
    end

    // no read in the cycle after a read
    property read_spacing;
        @(posedge clk) disable iff (!rst_n) reading |-> !(enable && !write);
    endproperty

    read_spacing_kept: assert property (read_spacing)
        else $error("u_report_buf: the macro was read in the cycle after a read");

endmodule
