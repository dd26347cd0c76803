module coarse_bank (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            active,
    input  logic            running,
    input  logic            prepare,
    input  logic            period_start,
    input  logic            coarse_enable,
    input  logic [7:0]      poly,
    input  logic [16:0]     threshold,
    input  logic [3:0][17:0] sample,
    output logic            code_read,
    output logic [7:0]      code_addr,
    input  logic [15:0]     code_rdata,
    output logic            cand_write,
    output logic [7:0]      cand_addr,
    output logic [31:0]     cand_wdata,
    input  logic [7:0]      cand_tail_base,
    input  logic [8:0]      cand_level,
    output logic            cand_drop,
    output logic            sweep_done,
    output logic            clock_enable,
    output logic            busy,
    output logic            sweeping
);

    logic             bank_clk;
    logic             data_clk;
    logic             judge_clk;
    logic             snapshot_clk;
    logic             on;
    logic             data_enable;
    logic             judge_enable;

    logic [15:0]      staged;
    logic [1:0]       read_pending;
    logic [15:0]      window;
    logic             next_is_start;
    logic             first_group;
    logic [3:0]       start_group;
    logic [3:0]       run_group;
    logic [6:0]       run_sweep;

    logic             snapshot_take;
    logic             op_valid;
    logic [15:0]      lag_start;
    logic [15:0]      plus;
    logic [3:0][7:0]  operand_i;
    logic [3:0][7:0]  operand_q;
    logic [16:0]      sum_i;
    logic [16:0]      sum_q;
    logic [15:0][16:0] acc_i;
    logic [15:0][16:0] acc_q;
    logic [15:0][16:0] snap_i;
    logic [15:0][16:0] snap_q;
    logic [16:0]      snap_sum_i;
    logic [16:0]      snap_sum_q;

    logic [14:0]      chips;
    logic             window_load;

    logic             judging;
    logic [3:0]       judge_index;
    logic [3:0]       judge_group;
    logic [6:0]       judge_tag;
    logic [3:0]       judge_valid;
    logic [7:0]       lag_select;
    logic [7:0]       lag_abs;
    logic [7:0]       lag_order;
    logic [7:0]       lag_magnitude;
    logic [16:0]      select_i;
    logic [16:0]      select_q;
    logic [15:0]      abs_i;
    logic [15:0]      abs_q;
    logic [16:0]      magnitude;
    logic [15:0]      larger;
    logic [15:0]      smaller;
    logic [9:0]       filled;
    logic [4:0]       cand_written;

    assign on = active & coarse_enable;
    // a table read raised as the bank turns off keeps the gate open until it has cleared, since the
    // bank's address takes the code-phase table's port ahead of the others
    assign busy = judging | (judge_valid != 4'd0) | code_read | (read_pending != 2'd0) | cand_write;
    assign clock_enable = on | busy;
    assign sweeping = running & coarse_enable;

    clock_gate u_bank_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
    );

    // The operand stage and the sums run only while a sample is at the copy or the operand stage,
    // and the judge pipeline only while a group is judged.
    assign data_enable = clock_enable & (sample[0][16] | op_valid);
    assign judge_enable = on & (judging | (judge_valid[2:0] != 3'd0));

    clock_gate u_data_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (data_enable),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    clock_gate u_judge_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (judge_enable),
        .test_enable (test_enable),
        .gated_clk   (judge_clk)
    );

    // group schedule: window word 16g is read during the period before group g starts
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_read <= 1'b0;
            code_addr <= '0;
            read_pending <= '0;
            staged <= '0;
            next_is_start <= 1'b1;
            first_group <= 1'b1;
            start_group <= '0;
            run_group <= '0;
            run_sweep <= '0;
            judging <= 1'b0;
            judge_group <= '0;
            judge_tag <= '0;
            sweep_done <= 1'b0;
        end else begin
            code_read <= 1'b0;
            sweep_done <= 1'b0;
            read_pending <= {read_pending[0], code_read};
            if (read_pending[1])
                staged <= code_rdata;
            if (!on) begin
                judging <= 1'b0;
            end else if (prepare) begin
                code_read <= 1'b1;
                code_addr <= 8'd0;
                next_is_start <= 1'b1;
                first_group <= 1'b1;
                start_group <= '0;
                run_sweep <= '0;
            end else if (period_start && running) begin
                if (next_is_start) begin
                    next_is_start <= 1'b0;
                    first_group <= 1'b0;
                    run_group <= start_group;
                    start_group <= start_group + 4'd1;
                    judging <= !first_group;
                    judge_group <= run_group;
                    judge_tag <= run_sweep;
                    if (!first_group && start_group == 4'd0) begin
                        run_sweep <= run_sweep + 7'd1;
                        sweep_done <= 1'b1;
                    end
                end else begin
                    next_is_start <= 1'b1;
                    code_read <= 1'b1;
                    code_addr <= {start_group, 4'd0};
                end
            end else if (judging && judge_index == 4'd15) begin
                judging <= 1'b0;
            end
        end
    end

    // operand stage, one control set for each copy of four lags
    assign window_load = sample[0][17] & sample[0][16] & next_is_start;
    assign chips = window_load ? staged[14:0] : window[14:0];

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            snapshot_take <= 1'b0;
            op_valid <= 1'b0;
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            if (sample[0][16])
                window <= {chips[14:0], ^(poly & chips[7:0])};
            snapshot_take <= window_load;
            op_valid <= sample[0][16];
            if (op_valid) begin
                sum_i <= (lag_start[0] ? 17'd0 : sum_i) + {{9{operand_i[0][7]}}, operand_i[0]};
                sum_q <= (lag_start[0] ? 17'd0 : sum_q) + {{9{operand_q[0][7]}}, operand_q[0]};
            end
        end
    end

    for (genvar quad = 0; quad < 4; quad++) begin : gen_quad
        logic [7:0] quad_i;
        logic [7:0] quad_q;
        logic       quad_valid;
        logic       quad_first;
        logic       quad_load;
        logic [3:0] quad_chips;

        assign {quad_first, quad_valid, quad_q, quad_i} = sample[quad];
        assign quad_load = quad_first & quad_valid & next_is_start;
        assign quad_chips = quad_load ? staged[4*quad +: 4] : window[4*quad +: 4];

        // one operand for the four lags of a copy, with the chip of each lag beside it
        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n) begin
                operand_i[quad] <= '0;
                operand_q[quad] <= '0;
            end else if (quad_valid) begin
                operand_i[quad] <= quad_i;
                operand_q[quad] <= quad_q;
            end
        end

        // the restart flag is copied for each lag to keep its load on the adders small
        for (genvar lag = 4 * quad; lag < 4 * quad + 4; lag++) begin : gen_lag
            logic lag_clk;

            always_ff @(posedge data_clk or negedge rst_n) begin
                if (!rst_n) begin
                    plus[lag] <= 1'b0;
                    lag_start[lag] <= 1'b0;
                end else begin
                    plus[lag] <= quad_valid & quad_chips[lag - 4 * quad];
                    lag_start[lag] <= quad_load;
                end
            end

            // Each lag sums the samples of its +1 chips (P) and is clocked only on those and at
            // the group's first sample, which restarts it whatever its chip. The group's sum
            // of c x is 2P - S, formed by the judge.
            clock_gate u_lag_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (clock_enable & (plus[lag] | lag_start[lag])),
                .test_enable (test_enable),
                .gated_clk   (lag_clk)
            );

            always_ff @(posedge lag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc_i[lag] <= '0;
                    acc_q[lag] <= '0;
                end else begin
                    acc_i[lag] <= (lag_start[lag] ? 17'd0 : acc_i[lag]) + (plus[lag] ? {{9{operand_i[quad][7]}}, operand_i[quad]} : 17'd0);
                    acc_q[lag] <= (lag_start[lag] ? 17'd0 : acc_q[lag]) + (plus[lag] ? {{9{operand_q[quad][7]}}, operand_q[quad]} : 17'd0);
                end
            end
        end
    end

    // snapshot of the 32 sums as the group's last sample has been added
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (snapshot_take),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_i <= '0;
            snap_q <= '0;
            snap_sum_i <= '0;
            snap_sum_q <= '0;
        end else begin
            snap_i <= acc_i;
            snap_q <= acc_q;
            snap_sum_i <= sum_i;
            snap_sum_q <= sum_q;
        end
    end

    // judge: select, magnitudes, max + min / 2, threshold and room
    assign filled = 10'(cand_level) + 10'(cand_written);

    always_ff @(posedge judge_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_select <= '0;
            lag_abs <= '0;
            lag_order <= '0;
            lag_magnitude <= '0;
            larger <= '0;
            smaller <= '0;
            select_i <= '0;
            select_q <= '0;
            abs_i <= '0;
            abs_q <= '0;
            magnitude <= '0;
        end else begin
            lag_select <= {judge_group, judge_index};
            select_i <= 17'({snap_i[judge_index], 1'b0}) - snap_sum_i;
            select_q <= 17'({snap_q[judge_index], 1'b0}) - snap_sum_q;
            abs_i <= 16'(select_i[16] ? -select_i : select_i);
            abs_q <= 16'(select_q[16] ? -select_q : select_q);
            lag_abs <= lag_select;
            larger <= (abs_i > abs_q) ? abs_i : abs_q;
            smaller <= (abs_i > abs_q) ? abs_q : abs_i;
            lag_order <= lag_abs;
            magnitude <= 17'(larger) + 17'(smaller >> 1);
            lag_magnitude <= lag_order;
        end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_index <= '0;
            judge_valid <= '0;
            cand_write <= 1'b0;
            cand_addr <= '0;
            cand_wdata <= '0;
            cand_written <= '0;
            cand_drop <= 1'b0;
        end else begin
            cand_write <= 1'b0;
            cand_drop <= 1'b0;
            if (!on) begin
                judge_valid <= '0;
                judge_index <= '0;
                cand_written <= '0;
            end else begin
                if (period_start)
                    cand_written <= '0;
                judge_valid <= {judge_valid[2:0], judging};
                if (judging)
                    judge_index <= judge_index + 4'd1;
                if (judge_valid[3] && magnitude > threshold && lag_magnitude != 8'd255) begin
                    if (filled < 10'd256) begin
                        cand_write <= 1'b1;
                        cand_addr <= cand_tail_base + 8'(cand_written);
                        cand_wdata <= {judge_tag, magnitude, lag_magnitude};
                        cand_written <= cand_written + 5'd1;
                    end else begin
                        cand_drop <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
