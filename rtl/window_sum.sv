module window_sum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_use,
    input  logic [17:0] sample,
    output logic [15:0] held_i,
    output logic [15:0] held_q
);

    logic        operand_clk;
    logic        sum_clk;
    logic        held_clk;

    logic [7:0]  sample_i;
    logic [7:0]  sample_q;
    logic        sample_valid;
    logic        sample_first;

    logic        op_valid;
    logic        op_first;
    logic [7:0]  op_i;
    logic [7:0]  op_q;
    logic [15:0] sum_i;
    logic [15:0] sum_q;

    assign {sample_first, sample_valid, sample_q, sample_i} = sample;

    clock_gate u_operand_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (in_use & (sample_valid | op_valid)),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (in_use & op_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    clock_gate u_held_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (in_use & op_first),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    // operand stage, beside the lanes' own
    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_first <= 1'b0;
            op_i <= '0;
            op_q <= '0;
        end else begin
            op_valid <= sample_valid;
            op_first <= sample_valid & sample_first;
            if (sample_valid) begin
                op_i <= sample_i;
                op_q <= sample_q;
            end
        end
    end

    // every sample of the period, restarted by its first
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= (op_first ? 16'd0 : sum_i) + {{8{op_i[7]}}, op_i};
            sum_q <= (op_first ? 16'd0 : sum_q) + {{8{op_q[7]}}, op_q};
        end
    end

    // The last period's sum is held through the next period, while the period processor folds
    // every lane's result of it, exactly as the lanes move their sums to their result registers.
    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= '0;
            held_q <= '0;
        end else begin
            held_i <= sum_i;
            held_q <= sum_q;
        end
    end

endmodule
