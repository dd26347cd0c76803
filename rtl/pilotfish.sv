// The lane count is 16 unless the configuration defines PILOTFISH_LANES (the 12-lane derivative sets 12).
// The report buffer holds 256 words unless the configuration defines PILOTFISH_REPORT_WORDS (the
// 512-word derivative sets 512, on the deeper macro's wrapper).
module pilotfish #(
`ifdef PILOTFISH_LANES
    parameter int LANES = `PILOTFISH_LANES,
`else
    parameter int LANES = 16,
`endif
`ifdef PILOTFISH_REPORT_WORDS
    parameter int REPORT_WORDS = `PILOTFISH_REPORT_WORDS
`else
    parameter int REPORT_WORDS = 256
`endif
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        period_strobe,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        ring_out,
    output logic [7:0]  status,
    output logic        irq,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    initial begin
        assert (LANES >= 8 && LANES <= 16)
        else $error("LANES must lie in 8 to 16");
`ifdef PILOTFISH_REPORT_WORDS
        assert (REPORT_WORDS == 512)
        else $error("the deeper report buffer's wrapper holds 512 words");
`else
        assert (REPORT_WORDS == 256)
        else $error("the report buffer's wrapper holds 256 words");
`endif
    end

    localparam int REPORT_AW = $clog2(REPORT_WORDS);
    localparam int TABLE_AW = (REPORT_AW > 8) ? REPORT_AW : 8;

    logic                   rst_core_n;
    logic                   rst_ring_n;

    // configuration
    logic                   enable;
    logic                   coarse_enable;
    logic [7:0]             poly;
    logic [7:0]             seed;
    logic [16:0]            threshold;
    logic [4:0]             dwell;
    logic [LANES-1:0]       lane_mask;
    logic [3:0][31:0]       templates;
    logic [3:0]             template_mask;
    logic                   fill_start;
    logic                   queue_clear;
    logic                   cand_queue_write;
    logic                   hyp_queue_write;
    logic [16:0]            queue_wdata;

    // engine state and events
    logic                   filling;
    logic                   fill_done;
    logic                   active;
    logic                   prepare;
    logic                   running;
    logic                   period_start;
    logic                   sync_error;
    logic                   sweeping;
    logic                   tracking;
    logic                   sweep_done;
    logic                   cand_drop;
    logic                   report_commit;
    logic                   report_drop;
    logic                   coarse_busy;
    logic                   sched_busy;
    logic                   proc_busy;
    logic                   engine_busy;

    // sample bus and lanes
    logic [LANES-1:0][17:0] lane_sample;
    logic [3:0][17:0]       coarse_sample;
    logic [LANES-1:0]       lane_clock_enable;
    logic                   coarse_clock_enable;
    logic [LANES-1:0][63:0] lane_result;
    logic [17:0]            sum_sample;
    logic [15:0]            period_sum_i;
    logic [15:0]            period_sum_q;
    logic [LANES-1:0]       stage_strobe;
    logic [7:0]             stage_state;
    logic                   stage_active;

    // queues
    logic [7:0]             cand_head;
    logic [8:0]             cand_count;
    logic [7:0]             hyp_head;
    logic [8:0]             hyp_count;
    logic [7:0]             cand_tail_base;
    logic [8:0]             cand_level;
    logic [7:0]             hyp_base;
    logic [8:0]             hyp_level;
    logic [REPORT_AW-1:0]   report_head;
    logic [REPORT_AW:0]     report_count;
    logic                   report_room;
    logic [REPORT_AW-1:0]   report_tail;

    // ring handshake
    logic                   ring_request;
    logic [47:0]            request_frame;
    logic                   ring_ack;
    logic                   core_ready;
    logic [33:0]            response;

    // memory requests by user
    logic                   fill_write;
    logic [7:0]             fill_addr;
    logic [15:0]            fill_wdata;
    logic                   coarse_code_read;
    logic [7:0]             coarse_code_addr;
    logic                   proc_code_read;
    logic [7:0]             proc_code_addr;
    logic                   coarse_cand_write;
    logic [7:0]             coarse_cand_addr;
    logic [31:0]            coarse_cand_wdata;
    logic                   sched_cand_read;
    logic [7:0]             sched_cand_addr;
    logic                   sched_hyp_write;
    logic [7:0]             sched_hyp_addr;
    logic [63:0]            sched_hyp_wdata;
    logic                   proc_hyp_read;
    logic [7:0]             proc_hyp_addr;
    logic                   proc_trig_read;
    logic [7:0]             proc_trig_addr;
    logic                   proc_dwell_enable;
    logic                   proc_dwell_write;
    logic [5:0]             proc_dwell_addr;
    logic [63:0]            proc_dwell_wdata;
    logic                   proc_report_write;
    logic [REPORT_AW-1:0]   proc_report_addr;
    logic [63:0]            proc_report_wdata;
    logic                   out_report_read;
    logic [REPORT_AW-1:0]   out_report_addr;
    logic                   table_valid;
    logic                   table_write;
    logic [2:0]             table_select;
    logic [TABLE_AW-1:0]    table_addr;
    logic [63:0]            table_wdata;
    logic [5:0]             ring_table;

    // memory pins and read data
    logic                   code_enable;
    logic                   code_write;
    logic [7:0]             code_addr;
    logic [15:0]            code_wdata;
    logic [15:0]            code_rdata;
    logic                   cand_enable;
    logic                   cand_write;
    logic [7:0]             cand_addr;
    logic [31:0]            cand_wdata;
    logic [31:0]            cand_rdata;
    logic                   hyp_enable;
    logic                   hyp_write;
    logic [7:0]             hyp_addr;
    logic [63:0]            hyp_wdata;
    logic [63:0]            hyp_rdata;
    logic                   trig_enable;
    logic                   trig_write;
    logic [7:0]             trig_addr;
    logic [31:0]            trig_rdata;
    logic                   dwell_enable;
    logic                   dwell_write;
    logic [5:0]             dwell_addr;
    logic [63:0]            dwell_wdata;
    logic [63:0]            dwell_rdata;
    logic                   report_enable;
    logic                   report_write;
    logic [REPORT_AW-1:0]   report_addr;
    logic [63:0]            report_wdata;
    logic [63:0]            report_rdata;
    logic                   report_grant;
    logic                   report_reading;
    logic                   report_read_last;

    assign scan_out = 8'd0;

    // resets
    reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    reset_sync u_reset_ring (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_n)
    );

    // sample path
    sample_in #(
        .LANES (LANES)
    ) u_sample_in (
        .clk                 (clk),
        .rst_n               (rst_core_n),
        .test_enable         (scan_en),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tvalid       (s_axis_tvalid),
        .period_strobe       (period_strobe),
        .enable              (enable),
        .filling             (filling),
        .lane_clock_enable   (lane_clock_enable),
        .coarse_clock_enable (coarse_clock_enable),
        .lane_sample         (lane_sample),
        .coarse_sample       (coarse_sample),
        .sum_sample          (sum_sample),
        .active              (active),
        .prepare             (prepare),
        .running             (running),
        .period_start        (period_start),
        .sync_error          (sync_error)
    );

    code_gen u_code_gen (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .poly        (poly),
        .seed        (seed),
        .start       (fill_start),
        .filling     (filling),
        .fill_done   (fill_done),
        .table_write (fill_write),
        .table_addr  (fill_addr),
        .table_wdata (fill_wdata)
    );

    coarse_bank u_coarse_bank (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .test_enable   (scan_en),
        .active        (active),
        .running       (running),
        .prepare       (prepare),
        .period_start  (period_start),
        .coarse_enable (coarse_enable),
        .poly          (poly),
        .threshold     (threshold),
        .sample        (coarse_sample),
        .code_read     (coarse_code_read),
        .code_addr     (coarse_code_addr),
        .code_rdata    (code_rdata),
        .cand_write    (coarse_cand_write),
        .cand_addr     (coarse_cand_addr),
        .cand_wdata    (coarse_cand_wdata),
        .cand_tail_base(cand_tail_base),
        .cand_level    (cand_level),
        .cand_drop     (cand_drop),
        .sweep_done    (sweep_done),
        .clock_enable  (coarse_clock_enable),
        .busy          (coarse_busy),
        .sweeping      (sweeping)
    );

    scheduler u_scheduler (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .running          (running),
        .period_start     (period_start),
        .queue_clear      (queue_clear),
        .template_mask    (template_mask),
        .templates        (templates),
        .cand_queue_write (cand_queue_write),
        .hyp_queue_write  (hyp_queue_write),
        .queue_wdata      (queue_wdata),
        .cand_push        (coarse_cand_write),
        .hyp_take         (proc_hyp_read),
        .cand_read        (sched_cand_read),
        .cand_addr        (sched_cand_addr),
        .cand_rdata       (cand_rdata[7:0]),
        .hyp_write        (sched_hyp_write),
        .hyp_addr         (sched_hyp_addr),
        .hyp_wdata        (sched_hyp_wdata),
        .hyp_grant        (~proc_hyp_read),
        .cand_head        (cand_head),
        .cand_count       (cand_count),
        .hyp_head         (hyp_head),
        .hyp_count        (hyp_count),
        .cand_tail_base   (cand_tail_base),
        .cand_level       (cand_level),
        .hyp_base         (hyp_base),
        .hyp_level        (hyp_level),
        .busy             (sched_busy)
    );

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        fine_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_core_n),
            .test_enable  (scan_en),
            .running      (running),
            .poly         (poly),
            .sample       (lane_sample[i]),
            .stage_strobe (stage_strobe[i]),
            .stage_state  (stage_state),
            .stage_active (stage_active),
            .result       (lane_result[i]),
            .clock_enable (lane_clock_enable[i])
        );
    end

    window_sum u_window_sum (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .in_use      (|lane_clock_enable),
        .sample      (sum_sample),
        .held_i      (period_sum_i),
        .held_q      (period_sum_q)
    );

    period_proc #(
        .LANES        (LANES),
        .REPORT_WORDS (REPORT_WORDS)
    ) u_period_proc (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .test_enable   (scan_en),
        .running       (running),
        .period_start  (period_start),
        .dwell         (dwell),
        .lane_mask     (lane_mask),
        .hyp_base      (hyp_base),
        .hyp_level     (hyp_level),
        .lane_result   (lane_result),
        .period_sum_i  (period_sum_i),
        .period_sum_q  (period_sum_q),
        .stage_strobe  (stage_strobe),
        .stage_state   (stage_state),
        .stage_active  (stage_active),
        .dwell_enable  (proc_dwell_enable),
        .dwell_write   (proc_dwell_write),
        .dwell_addr    (proc_dwell_addr),
        .dwell_wdata   (proc_dwell_wdata),
        .dwell_rdata   (dwell_rdata),
        .trig_read     (proc_trig_read),
        .trig_addr     (proc_trig_addr),
        .trig_rdata    ({trig_rdata[27:16], trig_rdata[11:0]}),
        .code_read     (proc_code_read),
        .code_addr     (proc_code_addr),
        .code_rdata    (code_rdata[7:0]),
        .hyp_read      (proc_hyp_read),
        .hyp_addr      (proc_hyp_addr),
        .hyp_rdata     (hyp_rdata),
        .report_write  (proc_report_write),
        .report_addr   (proc_report_addr),
        .report_wdata  (proc_report_wdata),
        .report_tail   (report_tail),
        .report_room   (report_room),
        .report_commit (report_commit),
        .report_drop   (report_drop),
        .tracking      (tracking),
        .busy          (proc_busy)
    );

    report_out #(
        .WORDS (REPORT_WORDS)
    ) u_report_out (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .test_enable   (scan_en),
        .commit        (report_commit),
        .buffer_read   (out_report_read),
        .buffer_addr   (out_report_addr),
        .buffer_grant  (report_grant),
        .buffer_rdata  (report_rdata),
        .head          (report_head),
        .count         (report_count),
        .room          (report_room),
        .tail          (report_tail),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // the ring reaches the tables only while the engine is stopped, so only the report
    // stream shares a port with it
    assign engine_busy = active | filling | coarse_busy | sched_busy | proc_busy;

    reg_file #(
        .LANES        (LANES),
        .REPORT_WORDS (REPORT_WORDS)
    ) u_reg_file (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .ring_request     (ring_request),
        .request_frame    (request_frame),
        .ring_ack         (ring_ack),
        .response         (response),
        .core_ready       (core_ready),
        .enable           (enable),
        .coarse_enable    (coarse_enable),
        .poly             (poly),
        .seed             (seed),
        .threshold        (threshold),
        .dwell            (dwell),
        .lane_mask        (lane_mask),
        .templates        (templates),
        .template_mask    (template_mask),
        .fill_start       (fill_start),
        .queue_clear      (queue_clear),
        .cand_queue_write (cand_queue_write),
        .hyp_queue_write  (hyp_queue_write),
        .queue_wdata      (queue_wdata),
        .filling          (filling),
        .running          (running),
        .sweeping         (sweeping),
        .tracking         (tracking),
        .cand_head        (cand_head),
        .cand_count       (cand_count),
        .hyp_head         (hyp_head),
        .hyp_count        (hyp_count),
        .report_head      (report_head),
        .report_count     (report_count),
        .report_reading   (report_reading),
        .sync_error       (sync_error),
        .report_commit    (report_commit),
        .cand_drop        (cand_drop),
        .report_drop      (report_drop),
        .sweep_done       (sweep_done),
        .fill_done        (fill_done),
        .period_start     (period_start),
        .engine_busy      (engine_busy),
        .table_valid      (table_valid),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .code_rdata       (code_rdata),
        .cand_rdata       (cand_rdata),
        .hyp_rdata        (hyp_rdata),
        .trig_rdata       (trig_rdata),
        .dwell_rdata      (dwell_rdata),
        .report_rdata     (report_rdata),
        .status           (status),
        .irq              (irq)
    );

    ring_if u_ring_if (
        .ring_clk      (ring_clk),
        .rst_n         (rst_ring_n),
        .test_enable   (scan_en),
        .ring_in       (ring_in),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .ring_out      (ring_out),
        .request       (ring_request),
        .request_frame (request_frame),
        .core_ack      (ring_ack),
        .core_ready    (core_ready),
        .response      (response)
    );

    // port selection, users of one port meet only where a grant is given
    for (genvar t = 0; t < 6; t++) begin : gen_ring_table
        assign ring_table[t] = table_valid & (table_select == 3'(t));
    end

    assign code_enable = fill_write | coarse_code_read | proc_code_read | ring_table[0];
    assign code_write = fill_write | (ring_table[0] & table_write);
    assign code_addr = fill_write ? fill_addr : coarse_code_read ? coarse_code_addr : proc_code_read ? proc_code_addr : table_addr[7:0];
    assign code_wdata = fill_write ? fill_wdata : table_wdata[15:0];

    assign cand_enable = coarse_cand_write | sched_cand_read | ring_table[1];
    assign cand_write = coarse_cand_write | (ring_table[1] & table_write);
    assign cand_addr = coarse_cand_write ? coarse_cand_addr : sched_cand_read ? sched_cand_addr : table_addr[7:0];
    assign cand_wdata = coarse_cand_write ? coarse_cand_wdata : table_wdata[31:0];

    assign hyp_enable = proc_hyp_read | sched_hyp_write | ring_table[2];
    assign hyp_write = ~proc_hyp_read & (sched_hyp_write | (ring_table[2] & table_write));
    assign hyp_addr = proc_hyp_read ? proc_hyp_addr : sched_hyp_write ? sched_hyp_addr : table_addr[7:0];
    assign hyp_wdata = sched_hyp_write ? sched_hyp_wdata : table_wdata;

    assign trig_enable = proc_trig_read | ring_table[3];
    assign trig_write = ~proc_trig_read & ring_table[3] & table_write;
    assign trig_addr = proc_trig_read ? proc_trig_addr : table_addr[7:0];

    assign dwell_enable = proc_dwell_enable | ring_table[4];
    assign dwell_write = proc_dwell_enable ? proc_dwell_write : table_write;
    assign dwell_addr = proc_dwell_enable ? proc_dwell_addr : table_addr[5:0];
    assign dwell_wdata = proc_dwell_enable ? proc_dwell_wdata : table_wdata;

    // The 512-word buffer is never read in the cycle after a read (its wrapper), so the output stage
    // also waits while the buffer was read at the last edge, and the ring's access waits for a cycle
    // in which the buffer is not read (reg_file).
    assign report_grant = ~proc_report_write & ~ring_table[5] & ~report_read_last;
    assign report_enable = proc_report_write | ring_table[5] | (out_report_read & ~report_read_last);
    assign report_write = proc_report_write | (ring_table[5] & table_write);
    assign report_reading = report_enable & ~report_write;
    assign report_addr = proc_report_write ? proc_report_addr : ring_table[5] ? table_addr[REPORT_AW-1:0] : out_report_addr;
    assign report_wdata = proc_report_write ? proc_report_wdata : table_wdata;

    // memories
    sram_256x16 u_code_table (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (code_enable),
        .write       (code_write),
        .addr        (code_addr),
        .wdata       (code_wdata),
        .rdata       (code_rdata)
    );

    sram_256x32 u_cand_list (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (cand_enable),
        .write       (cand_write),
        .addr        (cand_addr),
        .wdata       (cand_wdata),
        .rdata       (cand_rdata)
    );

    sram_256x64 u_hyp_table (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (hyp_enable),
        .write       (hyp_write),
        .addr        (hyp_addr),
        .wdata       (hyp_wdata),
        .rdata       (hyp_rdata)
    );

    sram_256x32 u_trig_table (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (trig_enable),
        .write       (trig_write),
        .addr        (trig_addr),
        .wdata       (table_wdata[31:0]),
        .rdata       (trig_rdata)
    );

    sram_64x64 u_dwell_store (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (dwell_enable),
        .write       (dwell_write),
        .addr        (dwell_addr),
        .wdata       (dwell_wdata),
        .rdata       (dwell_rdata)
    );

`ifdef PILOTFISH_REPORT_WORDS
    sram_512x64 u_report_buf (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (report_enable),
        .write       (report_write),
        .addr        (report_addr),
        .wdata       (report_wdata),
        .rdata       (report_rdata),
        .reading     (report_read_last)
    );
`else
    sram_256x64 u_report_buf (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .enable      (report_enable),
        .write       (report_write),
        .addr        (report_addr),
        .wdata       (report_wdata),
        .rdata       (report_rdata)
    );

    assign report_read_last = 1'b0;
`endif

`ifndef SYNTHESIS
    // Handshake words in simulation. The response word changes only at its load behind an
    // acknowledge, and never while the ring may still load the previous word (until the ring's
    // synchronized acknowledge has fallen). The held request frame changes only at an accepted
    // update, and never while the core may still read it.
    logic [33:0] response_seen;
    logic        response_load = 1'b0;
    logic        response_open = 1'b0;
    logic [47:0] frame_seen;
    logic        frame_load = 1'b0;
    logic        frame_open = 1'b0;

    always @(posedge clk) begin
        if (response !== response_seen && !response_load)
            $error("pilotfish: response word changed from %h to %h with no acknowledge", response_seen, response);
        else if (response !== response_seen && response_open)
            $error("pilotfish: response word changed from %h to %h while the ring may still load it", response_seen, response);
        response_seen <= response;
        response_load <= u_reg_file.answer_due === 1'b1;
        if (response_load)
            response_open <= 1'b1;
        else if (ring_ack !== 1'b1 && u_ring_if.u_ack_sync.meta !== 1'b1 && u_ring_if.ack_sync !== 1'b1)
            response_open <= 1'b0;
    end

    // Whenever the acknowledge is high, at either clock's edges, the response word already holds the
    // answer of the access that it acknowledges, the answer taken when the access was answered.
    logic [33:0] answer_word;
    assign answer_word = {u_reg_file.answer_status,
                          (u_reg_file.answer_pick === 1'b1) ? u_reg_file.answer_side : u_reg_file.answer_main};

    always @(posedge clk)
        if (ring_ack === 1'b1 && response !== answer_word)
            $error("pilotfish: acknowledge high at a clk edge with response word %h, the access answered %h", response, answer_word);

    always @(posedge ring_clk)
        if (ring_ack === 1'b1 && response !== answer_word)
            $error("pilotfish: acknowledge high at a ring_clk edge with response word %h, the access answered %h", response, answer_word);

    always @(posedge ring_clk) begin
        if (request_frame !== frame_seen && !frame_load)
            $error("pilotfish: held request frame changed from %h to %h with no accepted update", frame_seen, request_frame);
        else if (request_frame !== frame_seen && frame_open)
            $error("pilotfish: held request frame changed from %h to %h while the core may still read it", frame_seen, request_frame);
        frame_seen <= request_frame;
        frame_load <= u_ring_if.accept === 1'b1 && rst_ring_n === 1'b1;
        if (frame_load)
            frame_open <= 1'b1;
        else if (ring_request !== 1'b1 && u_reg_file.u_request_sync.meta !== 1'b1 && u_reg_file.request_sync !== 1'b1 &&
                 u_reg_file.state === 2'd0)
            frame_open <= 1'b0;
    end
`endif

endmodule
