// The 512-word report buffer's derivative widens REPORT_QUEUE, opens words 256 to 511 of the report
// buffer's window and adds REPORT_DEPTH (0x18).
module reg_file #(
    parameter int LANES = 12,
    parameter int REPORT_WORDS = 256,
    parameter int REPORT_AW = $clog2(REPORT_WORDS),
    parameter int TABLE_AW = (REPORT_AW > 8) ? REPORT_AW : 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  ring_request,
    input  logic [47:0]           request_frame,
    output logic                  ring_ack,
    output logic [33:0]           response,
    output logic                  core_ready,
    output logic                  enable,
    output logic                  coarse_enable,
    output logic [7:0]            poly,
    output logic [7:0]            seed,
    output logic [16:0]           threshold,
    output logic [4:0]            dwell,
    output logic [LANES-1:0]      lane_mask,
    output logic [3:0][31:0]      templates,
    output logic [3:0]            template_mask,
    output logic                  fill_start,
    output logic                  queue_clear,
    output logic                  cand_queue_write,
    output logic                  hyp_queue_write,
    output logic [16:0]           queue_wdata,
    input  logic                  filling,
    input  logic                  running,
    input  logic                  sweeping,
    input  logic                  tracking,
    input  logic [7:0]            cand_head,
    input  logic [8:0]            cand_count,
    input  logic [7:0]            hyp_head,
    input  logic [8:0]            hyp_count,
    input  logic [REPORT_AW-1:0]  report_head,
    input  logic [REPORT_AW:0]    report_count,
    input  logic                  report_reading,
    input  logic                  sync_error,
    input  logic                  report_commit,
    input  logic                  cand_drop,
    input  logic                  report_drop,
    input  logic                  sweep_done,
    input  logic                  fill_done,
    input  logic                  period_start,
    input  logic                  engine_busy,
    output logic                  table_valid,
    output logic                  table_write,
    output logic [2:0]            table_select,
    output logic [TABLE_AW-1:0]   table_addr,
    output logic [63:0]           table_wdata,
    input  logic [15:0]           code_rdata,
    input  logic [31:0]           cand_rdata,
    input  logic [63:0]           hyp_rdata,
    input  logic [31:0]           trig_rdata,
    input  logic [63:0]           dwell_rdata,
    input  logic [63:0]           report_rdata,
    output logic [7:0]            status,
    output logic                  irq
);

    localparam logic [1:0] DONE = 2'b01;
    localparam logic [1:0] REJECTED = 2'b11;

    // source of the response word
    localparam logic PICK_MAIN = 1'b0;
    localparam logic PICK_SIDE = 1'b1;

    localparam bit DEEP = REPORT_WORDS > 256;
    localparam logic [4:0] LAST_REGISTER = DEEP ? 5'h18 : 5'h17;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_TABLES,
        READ_TABLE
    } access_state_t;

    logic          request_sync;
    logic          config_clk;
    logic          count_clk;
    logic          access_clk;
    logic          response_clk;

    access_state_t state;
    logic          armed;
    logic [1:0]    read_wait;
    logic          execute;
    logic          respond;
    logic [1:0]    respond_status;
    logic          respond_pick;
    logic          candidate_clk;
    logic          answer_due;
    logic [1:0]    answer_status;
    logic          answer_pick;
    logic [31:0]   answer_main;
    logic [31:0]   answer_side;

    logic [1:0]    op;
    logic          is_read;
    logic          is_write;
    logic [13:0]   addr;
    logic [31:0]   data;
    logic          is_table;
    logic [2:0]    select;
    logic [8:0]    word;
    logic          half;
    logic          locked;
    logic          wide;
    logic          table_ok;
    logic          reg_mapped;
    logic          reg_locked;
    logic          reg_readonly;
    logic          reg_write;
    logic [31:0]   reg_value;
    logic [63:0]   table_value;
    logic [1:0]    table_wait;
    logic          table_hold;
    logic [31:0]   depth_value;

    logic [31:0]   staging;
    logic [31:0]   read_hold;

    logic          pins_clk;
    logic          pins_enable;
    logic          irq_next;
    logic [5:0]    irq_status;
    logic [5:0]    irq_enable;
    logic [15:0]   cand_drops;
    logic [15:0]   report_drops;
    logic [15:0]   reports;
    logic [15:0]   sweeps;
    logic [23:0]   periods;
    logic [7:0]    coalesce_count;
    logic [7:0]    coalesce_timeout;
    logic [7:0]    pending_reports;
    logic [7:0]    elapsed_periods;
    logic          coalesce_write;
    logic          report_clear;
    logic          enable_next;
    logic [7:0]    pending_base;
    logic [7:0]    pending_next;
    logic [7:0]    pending_up;
    logic [7:0]    elapsed_next;
    logic [7:0]    elapsed_up;
    logic          elapsed_step;
    logic          pending_some;
    logic          count_hit_kept;
    logic          count_hit_written;
    logic          count_hit;
    logic          timeout_hit_kept;
    logic          timeout_hit_written;
    logic          timeout_hit;
    logic          report_due;
    logic [5:0]    events;
    logic [5:0]    status_events;
    logic [7:0]    status_bits;
    logic          enable_fall;
    logic          count_enable;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (ring_request),
        .q   (request_sync)
    );

    // request decode, the frame is held by the handshake
    assign op = request_frame[47:46];
    assign is_read = op == 2'b01;
    assign is_write = op == 2'b10;
    assign addr = request_frame[45:32];
    assign data = request_frame[31:0];
    assign is_table = addr[13];
    assign select = addr[12:10];
    assign word = addr[9:1];
    assign half = addr[0];
    assign locked = enable | filling;
    assign wide = (select == 3'd2) | (select == 3'd4) | (select == 3'd5);
    assign table_ok = (select <= 3'd5) & (~word[8] | (DEEP & (select == 3'd5))) & ((select != 3'd4) | (word[7:6] == 2'd0)) &
                      (wide | ~half) & ~locked;
    assign reg_mapped = (addr[13:5] == 9'd0) & (addr[4:0] <= LAST_REGISTER);
    assign reg_readonly = (addr[4:0] == 5'h00) | (addr[4:0] == 5'h02) | (addr[4:0] == 5'h0f) | (DEEP & (addr[4:0] == 5'h18));
    assign reg_locked = locked & (addr[4:0] >= 5'h03) & (addr[4:0] <= 5'h0e);
    assign reg_write = execute & is_write & ~is_table & reg_mapped & ~reg_readonly & ~reg_locked;

    // access sequencing
    assign execute = (state == IDLE) & request_sync & ~ring_ack & ~answer_due & armed & (is_read | is_write);

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            armed <= 1'b0;
            ring_ack <= 1'b0;
            read_wait <= '0;
            table_valid <= 1'b0;
            table_write <= 1'b0;
            table_select <= '0;
            table_addr <= '0;
            table_wdata <= '0;
            staging <= '0;
            read_hold <= '0;
        end else begin
            table_valid <= 1'b0;
            if (!request_sync) begin
                armed <= 1'b1;
                ring_ack <= 1'b0;
            end
            if (answer_due && request_sync)
                ring_ack <= 1'b1;
            case (state)
                IDLE: begin
                    if (execute && is_table && table_ok) begin
                        if (is_write && wide && !half)
                            staging <= data;
                        else if (!(is_read && half))
                            state <= WAIT_TABLES;
                    end
                end
                WAIT_TABLES: begin
                    if (!engine_busy && !table_hold) begin
                        table_valid <= 1'b1;
                        table_write <= is_write;
                        table_select <= select;
                        table_addr <= word[TABLE_AW-1:0];
                        table_wdata <= wide ? {data, staging} : {32'd0, data};
                        read_wait <= '0;
                        state <= READ_TABLE;
                    end
                end
                READ_TABLE: begin
                    read_wait <= read_wait + 2'd1;
                    if (read_wait == table_wait) begin
                        state <= IDLE;
                        if (!table_write && wide)
                            read_hold <= table_value[63:32];
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // The 512-word report buffer is read in two cycles and never in the cycle after a read, so an
    // access to it waits for a cycle in which the output stage does not read, and its word comes a
    // cycle later.
    assign table_hold = DEEP & (select == 3'd5) & report_reading;
    assign table_wait = (DEEP && table_select == 3'd5) ? 2'd3 : 2'd2;

    always_comb begin
        case (table_select)
            3'd0: table_value = {48'd0, code_rdata};
            3'd1: table_value = {32'd0, cand_rdata};
            3'd2: table_value = hyp_rdata;
            3'd3: table_value = {32'd0, trig_rdata};
            3'd4: table_value = dwell_rdata;
            default: table_value = report_rdata;
        endcase
    end

    // Response word, never reset: the ring may be sampling it across a core reset. A request that
    // a reset left raised gets no answer here, since a new word could meet a ring that still loads
    // the old one behind the cleared acknowledge. The core shows itself ready only once it has seen
    // the request low, so the ring answers such a request not ready itself.
    always_comb begin
        respond = 1'b0;
        respond_status = DONE;
        respond_pick = PICK_MAIN;
        if (execute && !is_table) begin
            respond = 1'b1;
            if (!reg_mapped || (is_write && (reg_readonly || reg_locked)))
                respond_status = REJECTED;
        end else if (execute) begin
            if (!table_ok) begin
                respond = 1'b1;
                respond_status = REJECTED;
            end else if (is_read && half) begin
                respond = 1'b1;
                respond_pick = PICK_SIDE;
            end else if (is_write && wide && !half) begin
                respond = 1'b1;
            end
        end else if (state == READ_TABLE && read_wait == table_wait) begin
            respond = 1'b1;
            if (!table_write)
                respond_pick = PICK_SIDE;
        end
    end

    // The response word is loaded a cycle after the access is answered, from candidates taken at the
    // answer, so that the access decode and the read muxes across the die do not share a cycle. The
    // acknowledge rises at the edge that loads the word, so a reset that cuts it to a pulse at that
    // edge still leaves the ring the access's own word. Neither gate opens for a reset, because the
    // ring may still load the word behind an acknowledge that the reset cleared.
    clock_gate u_candidate_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (respond & rst_n),
        .test_enable (test_enable),
        .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
        answer_status <= respond_status;
        answer_main <= is_write ? data : reg_value;
        answer_side <= (state == READ_TABLE) ? table_value[31:0] : read_hold;
        answer_pick <= respond_pick;
    end

    // Flags and pins that change seldom are clocked only when they change, so that no register of
    // the core clock runs free but the synchronizers.
    assign irq_next = (irq_status & irq_enable) != 6'd0;
    assign pins_enable = respond | answer_due | ~core_ready | (status_bits != status) | (irq_next != irq);

    clock_gate u_pins_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pins_enable),
        .test_enable (test_enable),
        .gated_clk   (pins_clk)
    );

    always_ff @(posedge pins_clk or negedge rst_n) begin
        if (!rst_n)
            answer_due <= 1'b0;
        else
            answer_due <= respond;
    end

    clock_gate u_response_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (answer_due),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response <= {answer_status, (answer_pick == PICK_SIDE) ? answer_side : answer_main};
    end

    clock_gate u_access_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (request_sync | ring_ack | ~armed | (state != IDLE) | table_valid),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge pins_clk or negedge rst_n) begin
        if (!rst_n)
            core_ready <= 1'b0;
        else
            core_ready <= armed;
    end

    // configuration bank
    assign enable_fall = enable & ((reg_write & (addr[4:0] == 5'h01) & ~data[0]) | sync_error);

    clock_gate u_config_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (reg_write | sync_error | queue_clear | fill_start),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            coarse_enable <= 1'b0;
            poly <= 8'hb8;
            seed <= 8'h01;
            threshold <= 17'h1ffff;
            dwell <= '0;
            lane_mask <= '1;
            templates <= '0;
            template_mask <= 4'h1;
            fill_start <= 1'b0;
            queue_clear <= 1'b0;
        end else begin
            fill_start <= 1'b0;
            queue_clear <= enable_fall;
            if (reg_write) begin
                case (addr[4:0])
                    5'h01: begin
                        enable <= data[0];
                        if (!enable)
                            coarse_enable <= data[1];
                    end
                    5'h03: begin
                        poly <= data[7:0];
                        fill_start <= 1'b1;
                    end
                    5'h04: begin
                        seed <= data[7:0];
                        fill_start <= 1'b1;
                    end
                    5'h05: threshold <= data[16:0];
                    5'h06: dwell <= data[4:0];
                    5'h07: lane_mask <= data[LANES-1:0];
                    5'h08: templates[0] <= data;
                    5'h09: templates[1] <= data;
                    5'h0a: templates[2] <= data;
                    5'h0b: templates[3] <= data;
                    5'h0c: template_mask <= data[3:0];
                    default: ;
                endcase
            end
            if (sync_error)
                enable <= 1'b0;
        end
    end

    assign cand_queue_write = reg_write & (addr[4:0] == 5'h0d);
    assign hyp_queue_write = reg_write & (addr[4:0] == 5'h0e);
    assign queue_wdata = data[16:0];

    // report coalescing, compared with the counters and fields as they stand after this edge
    assign coalesce_write = reg_write & (addr[4:0] == 5'h17);
    // A write of 1 to REPORT starts a new batch only while REPORT is set, so that a repeated
    // acknowledge keeps the reports counted since the first one (release 1.2).
    assign report_clear = reg_write & (addr[4:0] == 5'h10) & data[1] & irq_status[1];
    assign enable_next = ~sync_error & ((reg_write & (addr[4:0] == 5'h01)) ? data[0] : enable);
    assign pending_up = (pending_reports != 8'hff) ? pending_reports + 8'd1 : pending_reports;
    assign pending_base = report_clear ? 8'd0 : pending_reports;
    assign pending_next = (report_commit && pending_base != 8'hff) ? pending_base + 8'd1 : pending_base;
    assign elapsed_step = period_start & (pending_reports != 8'd0);
    assign elapsed_up = (elapsed_periods != 8'hff) ? elapsed_periods + 8'd1 : elapsed_periods;

    always_comb begin
        elapsed_next = elapsed_periods;
        if (report_clear)
            elapsed_next = 8'd0;
        else if (elapsed_step)
            elapsed_next = elapsed_up;
    end

    // The comparisons run on the registers and on the write data side by side, so that the decode of
    // the access only selects among them at the end: a write of IRQ_COALESCE never clears REPORT.
    assign pending_some = report_clear ? report_commit : (report_commit | (pending_reports != 8'd0));
    assign count_hit_kept = report_clear ? (report_commit & (coalesce_count <= 8'd1))
                                         : ((report_commit ? pending_up : pending_reports) >= coalesce_count);
    assign count_hit_written = (report_commit ? pending_up : pending_reports) >= data[7:0];
    assign count_hit = coalesce_write ? count_hit_written : count_hit_kept;
    assign timeout_hit_kept = ~report_clear & (coalesce_timeout != 8'd0) &
                              ((elapsed_step ? elapsed_up : elapsed_periods) >= coalesce_timeout);
    assign timeout_hit_written = (data[15:8] != 8'd0) & ((elapsed_step ? elapsed_up : elapsed_periods) >= data[15:8]);
    assign timeout_hit = coalesce_write ? timeout_hit_written : timeout_hit_kept;
    assign report_due = pending_some & (count_hit | timeout_hit | ~enable_next);

    // counter bank, a write wins over a count and an event over a clear
    // The gate opens on every event that can change the coalescing state, so report_due needs no term of its own.
    assign events = {fill_done, sweep_done, report_drop, cand_drop, report_commit, sync_error};
    assign status_events = {fill_done, sweep_done, report_drop, cand_drop, report_due, sync_error};
    assign count_enable = (events != 6'd0) | period_start | reg_write;

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (count_enable),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_enable <= '0;
            cand_drops <= '0;
            report_drops <= '0;
            reports <= '0;
            sweeps <= '0;
            periods <= '0;
            coalesce_count <= 8'd1;
            coalesce_timeout <= '0;
            pending_reports <= '0;
            elapsed_periods <= '0;
        end else begin
            if (reg_write && addr[4:0] == 5'h10)
                irq_status <= (irq_status & ~data[5:0]) | status_events;
            else
                irq_status <= irq_status | status_events;
            if (coalesce_write) begin
                coalesce_count <= data[7:0];
                coalesce_timeout <= data[15:8];
            end
            pending_reports <= pending_next;
            elapsed_periods <= elapsed_next;
            if (reg_write && addr[4:0] == 5'h11)
                irq_enable <= data[5:0];
            if (reg_write && addr[4:0] == 5'h12)
                cand_drops <= '0;
            else if (cand_drop && cand_drops != 16'hffff)
                cand_drops <= cand_drops + 16'd1;
            if (reg_write && addr[4:0] == 5'h13)
                report_drops <= '0;
            else if (report_drop && report_drops != 16'hffff)
                report_drops <= report_drops + 16'd1;
            if (reg_write && addr[4:0] == 5'h14)
                reports <= '0;
            else if (report_commit && reports != 16'hffff)
                reports <= reports + 16'd1;
            if (reg_write && addr[4:0] == 5'h15)
                sweeps <= '0;
            else if (sweep_done && sweeps != 16'hffff)
                sweeps <= sweeps + 16'd1;
            if (reg_write && addr[4:0] == 5'h16)
                periods <= '0;
            else if (period_start && periods != 24'hffffff)
                periods <= periods + 24'd1;
        end
    end

    // register read
    assign status_bits = {report_count != '0, hyp_count != 9'd0, cand_count != 9'd0,
                          tracking, sweeping, filling, running, enable};

    always_comb begin
        case (addr[4:0])
            5'h00: reg_value = {16'h5046, 8'h02, 8'(LANES)};
            5'h01: reg_value = {30'd0, coarse_enable, enable};
            5'h02: reg_value = {24'd0, status_bits};
            5'h03: reg_value = {24'd0, poly};
            5'h04: reg_value = {24'd0, seed};
            5'h05: reg_value = {15'd0, threshold};
            5'h06: reg_value = {27'd0, dwell};
            5'h07: reg_value = 32'(lane_mask);
            5'h08: reg_value = templates[0];
            5'h09: reg_value = templates[1];
            5'h0a: reg_value = templates[2];
            5'h0b: reg_value = templates[3];
            5'h0c: reg_value = {28'd0, template_mask};
            5'h0d: reg_value = {15'd0, cand_count, cand_head};
            5'h0e: reg_value = {15'd0, hyp_count, hyp_head};
            5'h0f: reg_value = 32'({report_count, report_head});
            5'h10: reg_value = {26'd0, irq_status};
            5'h11: reg_value = {26'd0, irq_enable};
            5'h12: reg_value = {16'd0, cand_drops};
            5'h13: reg_value = {16'd0, report_drops};
            5'h14: reg_value = {16'd0, reports};
            5'h15: reg_value = {16'd0, sweeps};
            5'h16: reg_value = {8'd0, periods};
            5'h17: reg_value = {16'd0, coalesce_timeout, coalesce_count};
            default: reg_value = depth_value;
        endcase
    end

    assign depth_value = (DEEP && addr[4:0] == 5'h18) ? 32'(REPORT_WORDS) : 32'd0;

    // status and interrupt pins
    always_ff @(posedge pins_clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
            irq <= 1'b0;
        end else begin
            status <= status_bits;
            irq <= irq_next;
        end
    end

endmodule
