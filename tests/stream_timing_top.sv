`timescale 1ns/1ps

module pilotfish #(
    parameter int LANES = 16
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

    localparam bit [7:0] HEADER = 8'hA5;
    localparam bit [7:0] SUMS = 8'h5A;
    localparam int MESSAGE_LIMIT = 10;

    // specified cycles, given by the make target
`ifdef STREAM_HEADER_CYCLES
    localparam int HEADER_CYCLES = `STREAM_HEADER_CYCLES;
`else
    localparam int HEADER_CYCLES = -1;
`endif
`ifdef STREAM_SUMS_CYCLES
    localparam int SUMS_CYCLES = `STREAM_SUMS_CYCLES;
`else
    localparam int SUMS_CYCLES = -1;
`endif
`ifdef STREAM_DRAIN_CYCLES
    localparam int DRAIN_CYCLES = `STREAM_DRAIN_CYCLES;
`else
    localparam int DRAIN_CYCLES = -1;
`endif

    design_pilotfish #(
        .LANES (LANES)
    ) u_design (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .period_strobe (period_strobe),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in       (ring_in),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .ring_out      (ring_out),
        .status        (status),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    typedef struct {
        longint      write;
        bit          empty;
        longint      header_read;
        longint      header_taken;
        longint      number;
        bit          timed;
        logic [63:0] header;
        logic [63:0] sums;
    } report_t;

    typedef struct {
        longint report;
        bit     header;
    } word_t;

    typedef struct {
        string  name;
        int     specified;
        longint timed;
        longint low;
        longint high;
        longint misses;
    } measure_t;

    string run = "";
    longint cycle = 0;
    longint messages = 0;
    longint problems = 0;
    bit figures_given;

    measure_t write_to_header = '{"write_to_header", HEADER_CYCLES, 0, 0, 0, 0};
    measure_t header_to_sums = '{"header_to_sums", SUMS_CYCLES, 0, 0, 0, 0};
    measure_t drain = '{"drain", DRAIN_CYCLES, 0, 0, 0, 0};

    initial begin
        if (!$value$plusargs("stream_timing_run=%s", run) && !$value$plusargs("test=%s", run)) run = "unnamed";
        figures_given = HEADER_CYCLES > 0 && SUMS_CYCLES > 0 && DRAIN_CYCLES > 0;
        if (!figures_given) begin
            $display("STREAM ERROR %s: the specified cycles were not given", run);
            $fatal(1, "STREAM TIMING FAIL %s: the specified cycles were not given", run);
        end
    end

    function automatic void message(string kind, string text);
        messages++;
        if (messages <= MESSAGE_LIMIT)
            $display("STREAM %s %s", kind, text);
        else if (messages == MESSAGE_LIMIT + 1)
            $display("STREAM NOTE %s: further messages are counted only", run);
    endfunction

    function automatic void problem(string text);
        problems++;
        message("ERROR", $sformatf("%s: cycle %0d: %s", run, cycle, text));
    endfunction

    function automatic void measure(ref measure_t figure, input longint seen, input string text);
        if (figure.timed == 0 || seen < figure.low) figure.low = seen;
        if (figure.timed == 0 || seen > figure.high) figure.high = seen;
        figure.timed++;
        if (seen != figure.specified) begin
            figure.misses++;
            message("MISS", $sformatf("%s %s: %s, %0d specified", run, figure.name, text, figure.specified));
        end
    endfunction

    // reports by write number, each kept until the next header beat
    report_t reports [longint];
    word_t words [$];
    longint written = 0;
    longint header_due = 0;
    longint sums_due = 0;
    longint stream_reports = 0;

    // last edge of each event that can delay a read or a beat
    longint last_not_ready = -1;
    longint last_refused = -1;
    longint last_write = -1;

    bit previous_valid = 1'b0;
    longint previous = 0;

    always @(posedge clk) begin
        cycle++;

        // core reset: queue and output stage are emptied
        if (u_design.rst_core_n !== 1'b1) begin
            reports.delete();
            words.delete();
            header_due = written;
            sums_due = written;
            previous_valid = 1'b0;
        end else begin
            if (m_axis_tready !== 1'b1) last_not_ready = cycle;
            if (u_design.u_report_out.buffer_read === 1'b1 && u_design.u_report_out.buffer_grant !== 1'b1)
                last_refused = cycle;
            if (u_design.report_write === 1'b1) last_write = cycle;

            // report words written
            if (u_design.proc_report_write === 1'b1) begin
                if (u_design.proc_report_wdata[63:56] === HEADER) begin
                    report_t entry;
                    entry.write = cycle;
                    entry.empty = u_design.u_report_out.count === '0 && u_design.u_report_out.held === '0
                                  && u_design.report_commit === 1'b0;
                    entry.header_read = -1;
                    entry.header_taken = -1;
                    entry.number = -1;
                    entry.timed = 1'b0;
                    entry.header = u_design.proc_report_wdata;
                    entry.sums = 'x;
                    reports[written] = entry;
                    words.push_back('{written, 1'b1});
                    written++;
                end else if (u_design.proc_report_wdata[63:56] === SUMS && words.size() > 0
                             && words[$].header && reports.exists(words[$].report)) begin
                    reports[words[$].report].sums = u_design.proc_report_wdata;
                    words.push_back('{words[$].report, 1'b0});
                end else begin
                    problem($sformatf("report word %016h written out of order", u_design.proc_report_wdata));
                end
            end

            // buffer reads of the output stage, in queue order
            if (u_design.u_report_out.buffer_read === 1'b1 && u_design.u_report_out.buffer_grant === 1'b1) begin
                if (words.size() == 0) begin
                    problem("the output stage read the buffer with no word written");
                end else begin
                    word_t word;
                    word = words.pop_front();
                    if (word.header && reports.exists(word.report)) reports[word.report].header_read = cycle;
                end
            end

            // beats taken
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                if (m_axis_tdata[63:56] === HEADER) take_header();
                else if (m_axis_tdata[63:56] === SUMS) take_sums();
                else problem($sformatf("beat %016h of unknown type", m_axis_tdata));
            end
        end
    end

    task automatic take_header();
        longint number = stream_reports++;
        if (header_due >= written || !reports.exists(header_due)) begin
            problem($sformatf("report %0d header beat with no header written", number));
            return;
        end
        if (m_axis_tdata !== reports[header_due].header) begin
            problem($sformatf("report %0d header beat %016h differs from the word written, %016h", number,
                              m_axis_tdata, reports[header_due].header));
            return;
        end
        reports[header_due].header_taken = cycle;
        reports[header_due].number = number;

        // An interval is steady only when m_axis_tready stayed high, with no write into the buffer and
        // no refused grant, from the buffer read of the earlier header to the later header beat. The
        // words held behind a stall leave a cycle apart once m_axis_tready rises, and a read refused
        // before the earlier header beat still delays the later header.
        if (previous_valid && reports.exists(previous)) begin
            longint read = reports[previous].header_read;
            if (read >= 0 && last_not_ready < read && last_refused < read && last_write < read)
                measure(drain, cycle - reports[previous].header_taken,
                        $sformatf("report %0d header taken at cycle %0d, %0d cycles after report %0d header",
                                  number, cycle, cycle - reports[previous].header_taken, number - 1));
        end

        if (reports[header_due].empty && last_not_ready < reports[header_due].write
            && last_refused < reports[header_due].write) begin
            reports[header_due].timed = 1'b1;
            measure(write_to_header, cycle - reports[header_due].write,
                    $sformatf("report %0d header taken at cycle %0d, %0d cycles after its write", number, cycle,
                              cycle - reports[header_due].write));
        end

        if (previous_valid) reports.delete(previous);
        previous = header_due;
        previous_valid = 1'b1;
        header_due++;
    endtask

    task automatic take_sums();
        report_t entry;
        if (sums_due >= header_due || !reports.exists(sums_due)) begin
            problem("sums beat before its header");
            return;
        end
        entry = reports[sums_due];
        if (m_axis_tdata !== entry.sums)
            problem($sformatf("report %0d sums beat %016h differs from the word written, %016h", entry.number,
                              m_axis_tdata, entry.sums));
        else if (entry.timed && last_not_ready < entry.write && last_refused < entry.write)
            measure(header_to_sums, cycle - entry.header_taken,
                    $sformatf("report %0d sums taken at cycle %0d, %0d cycles after its header", entry.number, cycle,
                              cycle - entry.header_taken));
        sums_due++;
    endtask

    function automatic string figures(measure_t figure);
        if (figure.timed == 0) return $sformatf("0 timed, %0d specified", figure.specified);
        return $sformatf("%0d timed, min %0d, max %0d, %0d specified", figure.timed, figure.low, figure.high,
                         figure.specified);
    endfunction

    final begin
        $display("STREAM TIMING %s write_to_header: %s", run, figures(write_to_header));
        $display("STREAM TIMING %s header_to_sums: %s", run, figures(header_to_sums));
        $display("STREAM TIMING %s drain: %s", run, figures(drain));
        if (figures_given && problems == 0 && write_to_header.misses + header_to_sums.misses + drain.misses == 0) begin
            $display("STREAM TIMING PASS %s", run);
        end else begin
            $display("STREAM TIMING FAIL %s", run);
            $error("STREAM TIMING FAIL %s: %0d misses, %0d errors", run,
                   write_to_header.misses + header_to_sums.misses + drain.misses, problems);
        end
    end

endmodule
