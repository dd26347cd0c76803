module fine_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        running,
    input  logic [7:0]  poly,
    input  logic [17:0] sample,
    input  logic        stage_strobe,
    input  logic [7:0]  stage_state,
    input  logic        stage_active,
    output logic [63:0] result,
    output logic        clock_enable
);

    logic        lane_clk;
    logic        result_clk;

    logic [7:0]  sample_i;
    logic [7:0]  sample_q;
    logic        sample_valid;
    logic        sample_first;
    logic        load;
    logic [7:0]  chips;
    logic        take;

    logic [7:0]  staged_state;
    logic        staged_active;
    logic [7:0]  state;
    logic        op_active;
    logic        op_first;
    logic        restart_early;
    logic        restart_late;
    logic [7:0]  op_early_i;
    logic [7:0]  op_early_q;
    logic [7:0]  op_late_i;
    logic [7:0]  op_late_q;
    logic        carry_early;
    logic        carry_late;

    logic [15:0] acc_early_i;
    logic [15:0] acc_early_q;
    logic [15:0] acc_late_i;
    logic [15:0] acc_late_q;

    assign {sample_first, sample_valid, sample_q, sample_i} = sample;

    // clock while staged, tracking, or moving the last sums to the result registers
    assign clock_enable = stage_strobe | staged_active | op_active | op_first;

    clock_gate u_lane_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (op_first),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    // staged state for the next period
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_state <= '0;
            staged_active <= 1'b0;
        end else if (!running) begin
            staged_active <= 1'b0;
        end else if (stage_strobe) begin
            staged_state <= stage_state;
            staged_active <= stage_active;
        end
    end

    // operand stage: the staged state takes over with the first sample
    assign load = sample_valid & sample_first;
    assign chips = load ? staged_state : state;
    assign take = sample_valid & running & (load ? staged_active : op_active);

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
            op_active <= 1'b0;
            op_first <= 1'b0;
            restart_early <= 1'b0;
            restart_late <= 1'b0;
            op_early_i <= '0;
            op_early_q <= '0;
            op_late_i <= '0;
            op_late_q <= '0;
            carry_early <= 1'b0;
            carry_late <= 1'b0;
        end else begin
            if (sample_valid)
                state <= {chips[6:0], ^(poly & chips)};
            if (!running)
                op_active <= 1'b0;
            else if (load)
                op_active <= staged_active;
            op_first <= load;
            restart_early <= load;
            restart_late <= load;
            op_early_i <= take ? (chips[0] ? sample_i : ~sample_i) : 8'd0;
            op_early_q <= take ? (chips[0] ? sample_q : ~sample_q) : 8'd0;
            op_late_i <= take ? (chips[1] ? sample_i : ~sample_i) : 8'd0;
            op_late_q <= take ? (chips[1] ? sample_q : ~sample_q) : 8'd0;
            carry_early <= take & ~chips[0];
            carry_late <= take & ~chips[1];
        end
    end

    // accumulators, restarted by the first sample through copies of the flag, one for each pair
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_early_i <= '0;
            acc_early_q <= '0;
            acc_late_i <= '0;
            acc_late_q <= '0;
        end else begin
            acc_early_i <= (restart_early ? 16'd0 : acc_early_i) + {{8{op_early_i[7]}}, op_early_i} + 16'(carry_early);
            acc_early_q <= (restart_early ? 16'd0 : acc_early_q) + {{8{op_early_q[7]}}, op_early_q} + 16'(carry_early);
            acc_late_i <= (restart_late ? 16'd0 : acc_late_i) + {{8{op_late_i[7]}}, op_late_i} + 16'(carry_late);
            acc_late_q <= (restart_late ? 16'd0 : acc_late_q) + {{8{op_late_q[7]}}, op_late_q} + 16'(carry_late);
        end
    end

    // result registers, {B_Q, B_I, A_Q, A_I}
    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            result <= '0;
        else
            result <= {acc_late_q, acc_late_i, acc_early_q, acc_early_i};
    end

endmodule
