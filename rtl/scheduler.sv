module scheduler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            running,
    input  logic            period_start,
    input  logic            queue_clear,
    input  logic [3:0]      template_mask,
    input  logic [3:0][31:0] templates,
    input  logic            cand_queue_write,
    input  logic            hyp_queue_write,
    input  logic [16:0]     queue_wdata,
    input  logic            cand_push,
    input  logic            hyp_take,
    output logic            cand_read,
    output logic [7:0]      cand_addr,
    input  logic [7:0]      cand_rdata,
    output logic            hyp_write,
    output logic [7:0]      hyp_addr,
    output logic [63:0]     hyp_wdata,
    input  logic            hyp_grant,
    output logic [7:0]      cand_head,
    output logic [8:0]      cand_count,
    output logic [7:0]      hyp_head,
    output logic [8:0]      hyp_count,
    output logic [7:0]      cand_tail_base,
    output logic [8:0]      cand_level,
    output logic [7:0]      hyp_base,
    output logic [8:0]      hyp_level,
    output logic            busy
);

    typedef enum logic [1:0] {
        IDLE,
        CHECK,
        FETCH,
        EXPAND
    } expand_state_t;

    expand_state_t state;
    logic          sched_clk;
    logic          queue_clk;
    logic          level_clk;
    logic          word_clk;
    logic          sched_enable;
    logic          queue_enable;
    logic          level_enable;
    logic          expand_enable;
    logic          word_enable;
    logic [4:0]    delay;
    logic [4:0]    consumed;
    logic [6:0]    written;
    logic [1:0]    wait_count;
    logic [7:0]    lag;
    logic [3:0]    remaining;
    logic [1:0]    pick;
    logic [2:0]    template_count;
    logic [8:0]    budget;
    logic [9:0]    room;
    logic          may_expand;
    logic          write_done;
    logic [7:0]    cand_base;
    logic          cand_pop;
    logic          cand_added;
    logic          hyp_push;
    logic          hyp_taken;

    assign busy = (state != IDLE) | hyp_write | cand_read;

    // The queue registers are clocked by their writes, pushes and takes, the period figures at the
    // boundary, the expansion while it runs, and the hypothesis word only as it is written.
    assign sched_enable = running | busy | queue_clear | cand_queue_write | hyp_queue_write | cand_push | hyp_take;
    assign queue_enable = queue_clear | cand_queue_write | hyp_queue_write | cand_added | cand_pop | hyp_push | hyp_taken;
    assign level_enable = period_start & running;
    assign expand_enable = sched_enable & (~running | period_start | (state != IDLE) | (delay != 5'd0));
    assign word_enable = running & ~period_start & (state == EXPAND) & write_done & (remaining != 4'd0);

    clock_gate u_sched_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (expand_enable),
        .test_enable (test_enable),
        .gated_clk   (sched_clk)
    );

    clock_gate u_queue_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (queue_enable),
        .test_enable (test_enable),
        .gated_clk   (queue_clk)
    );

    clock_gate u_level_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (level_enable),
        .test_enable (test_enable),
        .gated_clk   (level_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (word_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    // The queue registers follow every write and take, while all decisions and addresses of a
    // period use the figures latched at its boundary. A disable clears the queues a cycle before the
    // engine stops, so an update that lands once the engine has stopped is dropped.
    assign cand_pop = running & (state == EXPAND) & write_done & (remaining == 4'd0);
    assign cand_added = running & cand_push;
    assign hyp_push = running & hyp_write & hyp_grant;
    assign hyp_taken = running & hyp_take;
    assign cand_tail_base = cand_base + cand_level[7:0];

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_head <= '0;
            cand_count <= '0;
            hyp_head <= '0;
            hyp_count <= '0;
        end else if (queue_clear) begin
            cand_head <= '0;
            cand_count <= '0;
            hyp_head <= '0;
            hyp_count <= '0;
        end else if (cand_queue_write) begin
            cand_head <= queue_wdata[7:0];
            cand_count <= queue_wdata[16:8];
        end else if (hyp_queue_write) begin
            hyp_head <= queue_wdata[7:0];
            hyp_count <= queue_wdata[16:8];
        end else begin
            cand_head <= cand_head + 8'(cand_pop);
            cand_count <= cand_count + 9'(cand_added) - 9'(cand_pop);
            hyp_head <= hyp_head + 8'(hyp_taken);
            hyp_count <= hyp_count + 9'(hyp_push) - 9'(hyp_taken);
        end
    end

    always_ff @(posedge level_clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_base <= '0;
            cand_level <= '0;
            hyp_base <= '0;
            hyp_level <= '0;
        end else if (period_start && running) begin
            cand_base <= cand_head;
            cand_level <= cand_count;
            hyp_base <= hyp_head;
            hyp_level <= hyp_count;
        end
    end

    // expansion limits for this period
    assign template_count = 3'(template_mask[0]) + 3'(template_mask[1]) + 3'(template_mask[2]) + 3'(template_mask[3]);
    assign budget = (cand_level < 9'd16) ? cand_level : 9'd16;
    assign room = 10'd256 - 10'(hyp_level) - 10'(written);
    assign may_expand = (9'(consumed) < budget) && (room >= 10'(template_count));
    assign pick = remaining[0] ? 2'd0 : remaining[1] ? 2'd1 : remaining[2] ? 2'd2 : 2'd3;
    assign write_done = ~hyp_write | hyp_grant;

    // the candidate list belongs to the coarse bank for the first 24 cycles of a period
    always_ff @(posedge sched_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            delay <= '0;
            consumed <= '0;
            written <= '0;
            wait_count <= '0;
            lag <= '0;
            remaining <= '0;
            cand_read <= 1'b0;
            cand_addr <= '0;
            hyp_write <= 1'b0;
            hyp_addr <= '0;
        end else if (!running) begin
            state <= IDLE;
            consumed <= '0;
            written <= '0;
            cand_read <= 1'b0;
            hyp_write <= 1'b0;
        end else if (period_start) begin
            state <= IDLE;
            delay <= 5'd24;
            consumed <= '0;
            written <= '0;
            cand_read <= 1'b0;
            hyp_write <= 1'b0;
        end else begin
            cand_read <= 1'b0;
            case (state)
                IDLE: begin
                    if (delay != 5'd0) begin
                        delay <= delay - 5'd1;
                        if (delay == 5'd1)
                            state <= CHECK;
                    end
                end
                CHECK: begin
                    if (may_expand) begin
                        cand_read <= 1'b1;
                        cand_addr <= cand_base + 8'(consumed);
                        wait_count <= '0;
                        state <= FETCH;
                    end else begin
                        state <= IDLE;
                    end
                end
                FETCH: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        lag <= cand_rdata;
                        remaining <= template_mask;
                        state <= EXPAND;
                    end
                end
                EXPAND: begin
                    if (write_done) begin
                        if (remaining != 4'd0) begin
                            hyp_write <= 1'b1;
                            hyp_addr <= hyp_base + hyp_level[7:0] + 8'(written);
                            remaining[pick] <= 1'b0;
                            written <= written + 7'd1;
                        end else begin
                            hyp_write <= 1'b0;
                            consumed <= consumed + 5'd1;
                            state <= CHECK;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
            hyp_wdata <= '0;
        else
            hyp_wdata <= {templates[pick], lag, 24'd0};
    end

endmodule
