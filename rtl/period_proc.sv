module period_proc #(
    parameter int LANES = 12,
    parameter int REPORT_WORDS = 256,
    parameter int REPORT_AW = $clog2(REPORT_WORDS)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   running,
    input  logic                   period_start,
    input  logic [4:0]             dwell,
    input  logic [LANES-1:0]       lane_mask,
    input  logic [7:0]             hyp_base,
    input  logic [8:0]             hyp_level,
    input  logic [LANES-1:0][63:0] lane_result,
    input  logic [15:0]            period_sum_i,
    input  logic [15:0]            period_sum_q,
    output logic [LANES-1:0]       stage_strobe,
    output logic [7:0]             stage_state,
    output logic                   stage_active,
    output logic                   dwell_enable,
    output logic                   dwell_write,
    output logic [5:0]             dwell_addr,
    output logic [63:0]            dwell_wdata,
    input  logic [63:0]            dwell_rdata,
    output logic                   trig_read,
    output logic [7:0]             trig_addr,
    input  logic [23:0]            trig_rdata,
    output logic                   code_read,
    output logic [7:0]             code_addr,
    input  logic [7:0]             code_rdata,
    output logic                   hyp_read,
    output logic [7:0]             hyp_addr,
    input  logic [63:0]            hyp_rdata,
    output logic                   report_write,
    output logic [REPORT_AW-1:0]   report_addr,
    output logic [63:0]            report_wdata,
    input  logic [REPORT_AW-1:0]   report_tail,
    input  logic                   report_room,
    output logic                   report_commit,
    output logic                   report_drop,
    output logic                   tracking,
    output logic                   busy
);

    logic               proc_enable;
    logic               lane_work;
    logic               slot_work;
    logic               slot_enable;
    logic               data_enable;
    logic               multiply_enable;
    logic               request_enable;
    logic               report_enable;
    logic               slot_clk;
    logic               data_clk;
    logic               multiply_clk;
    logic               request_clk;
    logic               report_clk;

    // slot sequencer: a new lane every 12 cycles, the tail steps overlap the next slot
    logic               slot_on;
    logic [4:0]         window;
    logic [3:0]         cycle;
    logic               current;
    logic               previous;
    logic [3:0]         lane;
    logic [16:0]        at;
    logic               load_step;
    logic               fold_step;

    logic [LANES-1:0]   fold_flag;
    logic [LANES-1:0]   init_flag;
    logic [63:0]        lane_word;
    logic               lane_fold;
    logic               lane_init;
    logic               lane_enabled;

    // slot registers
    logic [15:0]        res_early_i;
    logic [15:0]        res_early_q;
    logic [15:0]        res_late_i;
    logic [15:0]        res_late_q;
    logic [15:0]        phase;
    logic [7:0]         fraction;
    logic [10:0]        period;
    logic [7:0]         index;
    logic [7:0]         staged_index;
    logic [31:0]        cur_delay;
    logic [15:0]        cur_rate;
    logic [15:0]        cur_step;
    logic [31:0]        sum_i;
    logic [31:0]        sum_q;
    logic [63:0]        new_hyp;
    logic [32:0]        sum_delay;
    logic [31:0]        delay_next;

    // decisions of the slot
    logic [3:0]         dec_lane;
    logic               dec_final;
    logic               dec_fold;
    logic               dec_init;
    logic               dec_accumulate;
    logic               dec_taken;
    logic               dec_active;
    logic [7:0]         take_index;
    logic [4:0]         taken_count;

    logic [10:0]        in_period;
    logic               is_final;
    logic               is_continuing;
    logic               is_accumulating;
    logic               is_last;
    logic               is_needed;
    logic               is_taken;

    // shared multiplier, 17 x 12 signed, two stages of three 17 x 4 slices
    logic signed [16:0] mul_a;
    logic signed [11:0] mul_b;
    logic signed [20:0] part_low;
    logic signed [20:0] part_middle;
    logic signed [20:0] part_high;
    logic signed [28:0] product;
    logic [16:0]        x_i;
    logic [16:0]        x_q;
    logic signed [29:0] rotated;

    // slot tail
    logic               tail_write;
    logic               tail_zero;
    logic [3:0]         tail_lane;
    logic               report_header;
    logic [27:0]        sat_i;
    logic [27:0]        sat_q;

    logic [15:0]        step_write;
    logic [15:0]        rate_write;
    logic [31:0]        delay_base;
    logic [15:0]        rate_base;
    logic [10:0]        last_period;
    logic [10:0]        prelast_period;
    logic [11:0]        dwell_periods;

    assign tracking = (fold_flag != '0) | (init_flag != '0);
    assign busy = slot_on | report_write | (stage_strobe != '0);

    // Five groups of registers, each behind its own gate. Under a single gate the 827 registers
    // needed four levels of tree below it, which made this unit the latest of the clock. Each group
    // is clocked only in the steps that load it: the slot registers from the period start to the
    // end of the last slot, the requests through the slots and while a request is out, and the
    // report registers for a report. The datapath and the multiplier run only in the slots of lanes
    // with work, because a slot that folds, starts or reports nothing uses none of their values,
    // and every slot loads them again before it reads them.
    assign proc_enable = running | busy | tracking;
    assign slot_enable = proc_enable & (period_start | slot_on | ~running);
    assign lane_work = lane_fold | lane_init | lane_enabled;
    assign slot_work = dec_accumulate | dec_taken | dec_final;
    assign data_enable = ((load_step | fold_step) & lane_fold) | (at[3] & lane_work) | ((at[4] | at[6] | at[7] | at[8]) & slot_work);
    assign multiply_enable = (current & (cycle < 4'd4) & lane_fold) | (current & (cycle >= 4'd4) & dec_fold) |
                             (previous & (cycle < 4'd3) & dec_fold);
    assign request_enable = slot_on | dwell_enable | trig_read | code_read | hyp_read | (stage_strobe != '0);
    assign report_enable = (at[15] & dec_final) | report_write | report_commit | report_drop;

    clock_gate u_slot_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (slot_enable),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
    );

    clock_gate u_data_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (data_enable),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    clock_gate u_multiply_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (multiply_enable),
        .test_enable (test_enable),
        .gated_clk   (multiply_clk)
    );

    clock_gate u_request_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (request_enable),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    clock_gate u_report_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (report_enable),
        .test_enable (test_enable),
        .gated_clk   (report_clk)
    );

    assign current = slot_on & (window < 5'(LANES));
    assign previous = slot_on & (window != 5'd0);
    assign lane = window[3:0];

    // at[t] marks step t of a slot, steps 12 to 16 belong to the slot before
    for (genvar step = 0; step < 17; step++) begin : gen_at
        if (step < 12) begin : gen_own
            assign at[step] = current & (cycle == 4'(step));
        end else begin : gen_tail
            assign at[step] = previous & (cycle == 4'(step - 12));
        end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_on <= 1'b0;
            window <= '0;
            cycle <= '0;
            load_step <= 1'b0;
            fold_step <= 1'b0;
        end else if (!running) begin
            slot_on <= 1'b0;
            load_step <= 1'b0;
            fold_step <= 1'b0;
        end else if (period_start) begin
            slot_on <= 1'b1;
            window <= '0;
            cycle <= '0;
            load_step <= 1'b1;
            fold_step <= 1'b0;
        end else if (slot_on) begin
            cycle <= (cycle == 4'd11) ? 4'd0 : cycle + 4'd1;
            if (cycle == 4'd11)
                window <= window + 5'd1;
            if (window == 5'(LANES) && cycle == 4'd5)
                slot_on <= 1'b0;
            load_step <= (cycle == 4'd11) && (window + 5'd1 < 5'(LANES));
            fold_step <= (cycle == 4'd0) && (window < 5'(LANES));
        end
    end

    // Steps 0 and 1 load and fold the lane's sums into 64 registers across the die. Their flags are
    // registered from the sequencer's next state, so those loads start at a register, not at the
    // step decode. They equal at[0] and at[1] in every cycle.
`ifndef SYNTHESIS
    always @(posedge clk)
        if (rst_n === 1'b1 && (load_step !== at[0] || fold_step !== at[1]))
            $error("period_proc: step flags %b%b differ from steps 0 and 1 %b%b", load_step, fold_step, at[0], at[1]);
`endif

    // lane selection
    always_comb begin
        lane_word = '0;
        lane_fold = 1'b0;
        lane_init = 1'b0;
        lane_enabled = 1'b0;
        for (int select = 0; select < LANES; select++) begin
            if (lane == 4'(select)) begin
                lane_word = lane_result[select];
                lane_fold = fold_flag[select];
                lane_init = init_flag[select];
                lane_enabled = lane_mask[select];
            end
        end
    end

    // decision at step 3, from the counters word just read
    assign last_period = {dwell, 6'h3f};
    assign prelast_period = {dwell, 6'h3e};
    assign dwell_periods = {6'(dwell) + 6'd1, 6'd0};
    assign in_period = dwell_rdata[34:24];
    assign is_final = lane_fold & (in_period == last_period);
    assign is_continuing = lane_fold & ~is_final;
    assign is_accumulating = is_continuing | lane_init;
    assign is_last = is_continuing & (in_period == prelast_period);
    assign is_needed = lane_enabled & (~is_accumulating | is_last);
    assign is_taken = is_needed & (9'(taken_count) < hyp_level);

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_flag <= '0;
            init_flag <= '0;
            taken_count <= '0;
            dec_lane <= '0;
            dec_final <= 1'b0;
            dec_fold <= 1'b0;
            dec_init <= 1'b0;
            dec_accumulate <= 1'b0;
            dec_taken <= 1'b0;
            dec_active <= 1'b0;
            take_index <= '0;
        end else if (!running) begin
            fold_flag <= '0;
            init_flag <= '0;
            taken_count <= '0;
            dec_final <= 1'b0;
            dec_fold <= 1'b0;
            dec_accumulate <= 1'b0;
            dec_taken <= 1'b0;
        end else begin
            if (period_start)
                taken_count <= '0;
            if (at[3]) begin
                fold_flag[lane] <= is_accumulating;
                init_flag[lane] <= is_taken;
                dec_lane <= lane;
                dec_final <= is_final;
                dec_fold <= lane_fold;
                dec_init <= lane_init;
                dec_accumulate <= is_accumulating;
                dec_taken <= is_taken;
                dec_active <= is_taken | (is_accumulating & ~is_last);
                take_index <= hyp_base + 8'(taken_count);
                if (is_taken)
                    taken_count <= taken_count + 5'd1;
            end
        end
    end


    // slot datapath
    assign delay_base = dec_init ? new_hyp[31:0] : cur_delay;
    assign rate_base = dec_init ? new_hyp[47:32] : cur_rate;
    assign step_write = dec_init ? new_hyp[63:48] : cur_step;
    assign rate_write = rate_base;

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_early_i <= '0;
            res_early_q <= '0;
            res_late_i <= '0;
            res_late_q <= '0;
            phase <= '0;
            fraction <= '0;
            period <= '0;
            index <= '0;
            staged_index <= '0;
            cur_delay <= '0;
            cur_rate <= '0;
            cur_step <= '0;
            new_hyp <= '0;
            sum_delay <= '0;
            delay_next <= '0;
        end else begin
            if (load_step)
                {res_late_q, res_late_i, res_early_q, res_early_i} <= lane_word;
            // the lane holds the sums of its +1 chips, so the sums of c x are 2P - S
            if (fold_step) begin
                res_early_i <= {res_early_i[14:0], 1'b0} - period_sum_i;
                res_early_q <= {res_early_q[14:0], 1'b0} - period_sum_q;
                res_late_i <= {res_late_i[14:0], 1'b0} - period_sum_i;
                res_late_q <= {res_late_q[14:0], 1'b0} - period_sum_q;
            end
            if (at[3]) begin
                phase <= dwell_rdata[15:0];
                fraction <= dwell_rdata[23:16];
                period <= dwell_rdata[34:24];
                index <= dwell_rdata[42:35];
                staged_index <= dwell_rdata[50:43];
            end
            if (at[4]) begin
                cur_delay <= dwell_rdata[31:0];
                cur_rate <= dwell_rdata[47:32];
                cur_step <= dwell_rdata[63:48];
            end
            if (at[6])
                new_hyp <= dec_init ? dwell_rdata : hyp_rdata;
            if (at[7])
                sum_delay <= {1'b0, delay_base} + {{17{rate_base[15]}}, rate_base};
            if (at[8]) begin
                if (sum_delay[32])
                    delay_next <= {8'hfe, sum_delay[23:0]};
                else if (sum_delay[31:24] == 8'hff)
                    delay_next <= {8'h00, sum_delay[23:0]};
                else
                    delay_next <= sum_delay[31:0];
            end
        end
    end

    always_ff @(posedge multiply_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
            mul_a <= '0;
            mul_b <= '0;
            part_low <= '0;
            part_middle <= '0;
            part_high <= '0;
            product <= '0;
            x_i <= '0;
            x_q <= '0;
            rotated <= '0;
        end else begin
            if (at[3]) begin
                mul_a <= 17'(signed'(res_late_i)) - 17'(signed'(res_early_i));
                mul_b <= {4'd0, dwell_rdata[23:16]};
            end
            if (at[4]) begin
                mul_a <= 17'(signed'(res_late_q)) - 17'(signed'(res_early_q));
                mul_b <= {4'd0, fraction};
            end
            if (at[5]) begin
                sum_i <= dwell_rdata[31:0];
                sum_q <= dwell_rdata[63:32];
            end
            if (at[6])
                x_i <= 17'(signed'(res_early_i)) + 17'(product >>> 8) + 17'(product[7]);
            if (at[7]) begin
                x_q <= 17'(signed'(res_early_q)) + 17'(product >>> 8) + 17'(product[7]);
                mul_a <= x_i;
                mul_b <= trig_rdata[11:0];
            end
            if (at[8]) begin
                mul_a <= x_q;
                mul_b <= trig_rdata[23:12];
            end
            if (at[9]) begin
                mul_a <= x_q;
                mul_b <= trig_rdata[11:0];
            end
            if (at[10]) begin
                mul_a <= x_i;
                mul_b <= trig_rdata[23:12];
                rotated <= 30'(product);
            end
            if (at[11])
                rotated <= rotated + 30'(product);
            if (at[12]) begin
                sum_i <= sum_i + 32'(rotated >>> 10) + 32'(rotated[9]);
                rotated <= 30'(product);
            end
            if (at[13])
                rotated <= rotated - 30'(product);
            if (at[14])
                sum_q <= sum_q + 32'(rotated >>> 10) + 32'(rotated[9]);
            part_low <= 21'(mul_a) * 21'(signed'({1'b0, mul_b[3:0]}));
            part_middle <= 21'(mul_a) * 21'(signed'({1'b0, mul_b[7:4]}));
            part_high <= 21'(mul_a) * 21'(signed'(mul_b[11:8]));
            product <= (29'(part_high) <<< 8) + (29'(part_middle) <<< 4) + 29'(part_low);
        end
    end

    // memory requests
    assign sat_i = (sum_i[31:27] == {5{sum_i[31]}}) ? sum_i[27:0] : {sum_i[31], {27{~sum_i[31]}}};
    assign sat_q = (sum_q[31:27] == {5{sum_q[31]}}) ? sum_q[27:0] : {sum_q[31], {27{~sum_q[31]}}};

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_enable <= 1'b0;
            dwell_write <= 1'b0;
            dwell_addr <= '0;
            dwell_wdata <= '0;
            trig_read <= 1'b0;
            trig_addr <= '0;
            code_read <= 1'b0;
            code_addr <= '0;
            hyp_read <= 1'b0;
            hyp_addr <= '0;
            stage_strobe <= '0;
            stage_state <= '0;
            stage_active <= 1'b0;
            tail_write <= 1'b0;
            tail_zero <= 1'b0;
            tail_lane <= '0;
        end else begin
            dwell_enable <= 1'b0;
            dwell_write <= 1'b0;
            trig_read <= 1'b0;
            code_read <= 1'b0;
            hyp_read <= 1'b0;
            stage_strobe <= '0;
            if (running) begin
                if (at[0] | at[1] | at[2]) begin
                    dwell_enable <= 1'b1;
                    dwell_addr <= {lane, at[1] ? 2'd1 : at[2] ? 2'd0 : 2'd2};
                end
                if (at[3] && lane_init) begin
                    dwell_enable <= 1'b1;
                    dwell_addr <= {lane, 2'd3};
                end
                if (at[3] && lane_fold) begin
                    trig_read <= 1'b1;
                    trig_addr <= dwell_rdata[15:8];
                end
                if (at[3] && is_taken) begin
                    hyp_read <= 1'b1;
                    hyp_addr <= hyp_base + 8'(taken_count);
                end
                if (at[9] && dec_accumulate) begin
                    dwell_enable <= 1'b1;
                    dwell_write <= 1'b1;
                    dwell_addr <= {dec_lane, 2'd1};
                    dwell_wdata <= {step_write, rate_write, delay_next};
                end
                if (at[9] && dec_active) begin
                    code_read <= 1'b1;
                    code_addr <= dec_taken ? new_hyp[31:24] : delay_next[31:24];
                end
                if (at[10] && (dec_accumulate | dec_taken)) begin
                    dwell_enable <= 1'b1;
                    dwell_write <= 1'b1;
                    dwell_addr <= {dec_lane, 2'd2};
                    dwell_wdata <= {13'd0,
                                    dec_taken ? take_index : staged_index,
                                    dec_init ? staged_index : index,
                                    dec_init ? 11'd0 : period + 11'd1,
                                    dec_init ? new_hyp[23:16] : cur_delay[23:16],
                                    dec_init ? 16'd0 : phase + cur_step};
                end
                if (at[11] && dec_taken) begin
                    dwell_enable <= 1'b1;
                    dwell_write <= 1'b1;
                    dwell_addr <= {dec_lane, 2'd3};
                    dwell_wdata <= new_hyp;
                end
                if (at[12] && (dec_accumulate | dec_taken)) begin
                    stage_strobe[dec_lane] <= 1'b1;
                    stage_state <= code_rdata;
                    stage_active <= dec_active;
                end
                if (at[15]) begin
                    tail_write <= dec_accumulate;
                    tail_zero <= dec_init;
                    tail_lane <= dec_lane;
                end
                if (at[16] && tail_write) begin
                    dwell_enable <= 1'b1;
                    dwell_write <= 1'b1;
                    dwell_addr <= {tail_lane, 2'd0};
                    dwell_wdata <= tail_zero ? 64'd0 : {sum_q, sum_i};
                end
            end
        end
    end

    // report words go out in two cycles and are counted only after both, so a disable between
    // them cannot leave half a report in the buffer
    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_write <= 1'b0;
            report_header <= 1'b0;
            report_addr <= '0;
            report_wdata <= '0;
            report_commit <= 1'b0;
            report_drop <= 1'b0;
        end else begin
            report_write <= 1'b0;
            report_header <= 1'b0;
            report_commit <= 1'b0;
            report_drop <= 1'b0;
            if (report_write && report_header) begin
                report_write <= 1'b1;
                report_addr <= report_addr + REPORT_AW'(1);
                report_wdata <= {8'h5a, sat_q, sat_i};
            end else if (report_write) begin
                report_commit <= 1'b1;
            end else if (running && at[15] && dec_final) begin
                if (report_room) begin
                    report_write <= 1'b1;
                    report_header <= 1'b1;
                    report_addr <= report_tail;
                    report_wdata <= {8'ha5, cur_delay, dwell_periods, dec_lane, index};
                end else begin
                    report_drop <= 1'b1;
                end
            end
        end
    end

endmodule
