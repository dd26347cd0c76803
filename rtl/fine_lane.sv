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
    logic        early_clk;
    logic        late_clk;
    logic        result_clk;
    logic        lane_enable;
    logic        early_enable;
    logic        late_enable;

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
    logic [7:0]  op_i;
    logic [7:0]  op_q;
    logic        plus_early;
    logic        plus_late;

    logic [15:0] acc_early_i;
    logic [15:0] acc_early_q;
    logic [15:0] acc_late_i;
    logic [15:0] acc_late_q;

    assign {sample_first, sample_valid, sample_q, sample_i} = sample;

    // in use while staged, tracking, or moving the last sums to the result registers
    assign clock_enable = stage_strobe | staged_active | op_active | op_first;

    // Within that, the lane is clocked only for a sample at its copy, a flag to clear, a new
    // staged state, or a stop of the engine. Its copy drops the data of invalid cycles.
    assign lane_enable = clock_enable & (sample_valid | op_first | plus_early | plus_late | stage_strobe | ~running);

    // each accumulator pair is clocked on its +1 chips and at the first sample of a period
    assign early_enable = plus_early | restart_early;
    assign late_enable = plus_late | restart_late;

    clock_gate u_lane_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    clock_gate u_early_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (early_enable),
        .test_enable (test_enable),
        .gated_clk   (early_clk)
    );

    clock_gate u_late_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (late_enable),
        .test_enable (test_enable),
        .gated_clk   (late_clk)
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
            op_i <= '0;
            op_q <= '0;
            plus_early <= 1'b0;
            plus_late <= 1'b0;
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
            if (take) begin
                op_i <= sample_i;
                op_q <= sample_q;
            end
            plus_early <= take & chips[0];
            plus_late <= take & chips[1];
        end
    end

    // Each accumulator sums the samples of its +1 chips (P). The period's sum of c x is 2P - S,
    // with S the sum of every sample of the period, formed where the result is folded. The first
    // sample restarts the sum even when its chip is -1.
    always_ff @(posedge early_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_early_i <= '0;
            acc_early_q <= '0;
        end else begin
            acc_early_i <= (restart_early ? 16'd0 : acc_early_i) + (plus_early ? {{8{op_i[7]}}, op_i} : 16'd0);
            acc_early_q <= (restart_early ? 16'd0 : acc_early_q) + (plus_early ? {{8{op_q[7]}}, op_q} : 16'd0);
        end
    end

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_late_i <= '0;
            acc_late_q <= '0;
        end else begin
            acc_late_i <= (restart_late ? 16'd0 : acc_late_i) + (plus_late ? {{8{op_i[7]}}, op_i} : 16'd0);
            acc_late_q <= (restart_late ? 16'd0 : acc_late_q) + (plus_late ? {{8{op_q[7]}}, op_q} : 16'd0);
        end
    end

    // result registers, {B_Q, B_I, A_Q, A_I}, as sums of the +1 chips
    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            result <= '0;
        else
            result <= {acc_late_q, acc_late_i, acc_early_q, acc_early_i};
    end

endmodule
