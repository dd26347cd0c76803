`timescale 1ns/1ps

module pilotfish_tb;

  localparam int DEPTH = 8192;
  localparam longint WATCHDOG_CYCLES = 5_000_000;
  localparam longint FILL_TIMEOUT = 100_000;
  localparam longint REPORT_TIMEOUT = 3_000_000;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 3.1;
  localparam int MESSAGE_LIMIT = 30;

  localparam bit [7:0] HEADER = 8'hA5;
  localparam bit [7:0] SUMS = 8'h5A;

  localparam bit [1:0] RING_READ = 2'b01;
  localparam bit [1:0] RING_WRITE = 2'b10;
  localparam bit [47:0] RING_RESET_FRAME = {2'b10, 46'b0};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic period_strobe = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [7:0] status;
  logic irq;
  logic [7:0] scan_out;

  // BENCH_LANES is defined only by the build of the long cases, never in the sign-off runs
`ifdef BENCH_LANES
  pilotfish #(.LANES(`BENCH_LANES)) dut (
`else
  pilotfish dut (
`endif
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // failure bookkeeping
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  int program_word = -1;

  // a failure names the program word under way, whose comment in the case file tells its case
  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT && program_word < 0)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    else if (errors <= MESSAGE_LIMIT)
      $display("ERROR %s cycle %0d word %0d: %s", test_name, cycle, program_word, text);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("ERROR %s: further messages suppressed", test_name);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d checks failed", test_name, errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d checks failed in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    fail(text);
    finish_run();
  endtask

  // stimulus state
  bit code [0:254];
  int target_count = 0;
  int target_delay [0:3];
  int target_i [0:3];
  int target_q [0:3];
  int noise_bits = 0;
  bit [31:0] noise_state = 32'd1;
  int gap_threshold = 0;
  bit [31:0] gap_state = 32'd1;
  int strobe_error_count = 0;
  longint strobe_error_index [0:1];
  bit strobe_error_missing [0:1];
  longint sample_index = 0;
  longint samples_left = 0;
  bit stream_idle = 1'b1;
  longint stream_first = -1;

  function automatic void make_code(bit [7:0] poly, bit [7:0] seed);
    for (int n = 0; n < 255; n++) begin
      if (n < 8) begin
        code[n] = seed[n];
      end else begin
        bit chip = 1'b0;
        for (int i = 1; i <= 8; i++) chip ^= poly[i-1] & code[n-i];
        code[n] = chip;
      end
    end
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int low_signed(bit [31:0] value, int bits);
    int field;
    if (bits == 0) return 0;
    field = int'(value & ((32'd1 << bits) - 1));
    if (value[bits-1]) field -= 1 << bits;
    return field;
  endfunction

  function automatic bit [7:0] saturate8(int value);
    if (value > 127) return 8'h7F;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  // noise_state must already have stepped for sample n
  function automatic bit [15:0] sample_word(longint n);
    int phase = int'(n % 255);
    int sum_i = low_signed(noise_state, noise_bits);
    int sum_q = low_signed(noise_state >> 16, noise_bits);
    for (int t = 0; t < target_count; t++) begin
      bit chip = code[(phase - target_delay[t] + 255) % 255];
      sum_i += chip ? target_i[t] : -target_i[t];
      sum_q += chip ? target_q[t] : -target_q[t];
    end
    return {saturate8(sum_q), saturate8(sum_i)};
  endfunction

  function automatic bit strobe_at(longint n);
    bit strobe = (n % 255) == 0;
    for (int e = 0; e < strobe_error_count; e++)
      if (strobe_error_index[e] == n) strobe = !strobe_error_missing[e];
    return strobe;
  endfunction

  // sample stream
  always @(negedge clk) begin
    if (samples_left > 0) begin
      bit valid;
      valid = 1'b1;
      if (gap_threshold > 0) begin
        gap_state = xorshift(gap_state);
        valid = int'(gap_state[7:0]) >= gap_threshold;
      end
      if (valid) begin
        if (stream_first < 0) stream_first = cycle;
        noise_state = xorshift(noise_state);
        s_axis_tdata <= sample_word(sample_index);
        period_strobe <= strobe_at(sample_index);
        s_axis_tvalid <= 1'b1;
        sample_index++;
        samples_left--;
      end else begin
        s_axis_tdata <= gap_state[31:16];
        period_strobe <= gap_state[8];
        s_axis_tvalid <= 1'b0;
      end
    end else begin
      s_axis_tdata <= '0;
      period_strobe <= 1'b0;
      s_axis_tvalid <= 1'b0;
      stream_idle = 1'b1;
    end
  end

  // core reset tracking
  // core_quiet: the values left by this edge must show the core in reset
  bit reset_fell = 1'b0;
  bit reset_seen_low = 1'b0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  bit core_quiet = 1'b0;
  bit core_live = 1'b0;
  bit outputs_armed = 1'b0;

  function automatic void track_core_reset();
    if (!rst_n) begin
      if (!reset_seen_low) edges_since_fall = 0;
      reset_fell = 1'b1;
      reset_seen_low = 1'b1;
      edges_since_rise = 0;
    end else begin
      if (reset_seen_low) edges_since_rise = 0;
      reset_seen_low = 1'b0;
      edges_since_rise++;
    end
    edges_since_fall++;
    core_quiet = reset_fell && edges_since_fall >= 3 && (!rst_n || edges_since_rise <= 2);
    core_live = reset_fell && rst_n && edges_since_rise >= 4;
    if (reset_fell && edges_since_fall >= 3) outputs_armed = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (outputs_armed) begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is X or Z");
      if ($isunknown(irq)) fail("irq is X or Z");
      if ($isunknown(status)) fail("status is X or Z");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail("m_axis_tdata or tlast is X or Z with tvalid high");
    end
    if (core_quiet) begin
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
      if (irq !== 1'b0) fail("irq high while the core is in reset");
      if (status !== 8'h00) fail($sformatf("status 0x%02h while the core is in reset", status));
    end
  end

  // ring reset tracking
  bit ring_seen_low = 1'b0;
  int ring_edges_since_rise = 0;
  bit ring_armed = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_seen_low = 1'b1;
      ring_edges_since_rise = 0;
    end else if (ring_seen_low || ring_edges_since_rise > 0) begin
      if (ring_seen_low) ring_edges_since_rise = 0;
      ring_seen_low = 1'b0;
      ring_edges_since_rise++;
      if (ring_edges_since_rise >= 2) ring_armed = 1'b1;
    end
  end

  always @(negedge ring_clk)
    if (ring_armed && $isunknown(ring_out)) fail("ring_out is X or Z");

  // report receiver
  bit [63:0] program_words [0:DEPTH-1];
  bit [63:0] expected_words [0:DEPTH-1];
  int expected_count = 0;
  int expected_pointer = 0;
  bit cut_pending = 1'b0;
  int skip_left = 0;
  int beats_received = 0;
  int reports_received = 0;
  int extra_beats = 0;
  longint header_cycle [0:DEPTH-1];
  bit header_open = 1'b0;
  bit stall_armed = 1'b0;
  bit stall_hit = 1'b0;
  bit tready_level = 1'b1;

  bit held_valid = 1'b0;
  bit [63:0] held_data;
  bit held_last;

  // irq one cycle after each header was taken
  bit header_taken = 1'b0;
  int header_report = 0;
  bit irq_at_header [0:DEPTH-1];

  always @(posedge clk) begin
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) abort_run("watchdog expired");
    track_core_reset();

    // a core reset may cut a report after its header
    if (core_quiet) header_open = 1'b0;

    // tdata and tlast hold while stalled
    if (held_valid && core_live) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        fail($sformatf("beat changed while stalled: %016h/%0b became %016h/%0b",
                       held_data, held_last, m_axis_tdata, m_axis_tlast));
    end
    held_valid = core_live && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // outputs from a random start mean nothing until the power-on reset has acted
    if (outputs_armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) receive_beat(m_axis_tdata, m_axis_tlast);
  end

  function automatic void receive_beat(bit [63:0] beat, bit last);
    bit [7:0] kind = beat[63:56];
    int number = beats_received;
    beats_received++;

    // beat type and tlast
    if (kind == HEADER) begin
      if (last) fail($sformatf("beat %0d: header %016h with tlast high", number, beat));
      if (header_open) fail($sformatf("beat %0d: header %016h where sums were due", number, beat));
      header_open = 1'b1;
      if (reports_received < DEPTH) header_cycle[reports_received] = cycle;
      header_taken = 1'b1;
      header_report = reports_received;
      if (stall_armed) stall_hit = 1'b1;
    end else if (kind == SUMS) begin
      if (!last) fail($sformatf("beat %0d: sums %016h with tlast low", number, beat));
      if (!header_open) fail($sformatf("beat %0d: sums %016h without a header", number, beat));
      header_open = 1'b0;
    end else begin
      fail($sformatf("beat %0d: unknown beat type in %016h", number, beat));
    end

    if (cut_pending) begin
      if (kind != HEADER) fail($sformatf("beat %0d: %016h after a cut, expected a header", number, beat));
      cut_pending = 1'b0;
    end

    // compare in order
    if (skip_left > 0) begin
      if (kind == SUMS) skip_left--;
      if (expected_pointer < expected_count) expected_pointer++;
    end else if (expected_pointer >= expected_count) begin
      extra_beats++;
      fail($sformatf("beat %0d: extra beat %016h tlast %0b (report %0d)", number, beat, last,
                     reports_received));
    end else begin
      bit [63:0] wanted = expected_words[expected_pointer];
      bit wanted_last = wanted[63:56] == SUMS;
      if (beat !== wanted || last !== wanted_last)
        fail($sformatf("beat %0d (expected entry %0d, report %0d): got %016h tlast %0b, expected %016h tlast %0b",
                       number, expected_pointer, expected_pointer / 2, beat, last, wanted, wanted_last));
      expected_pointer++;
    end

    if (kind == SUMS) reports_received++;
  endfunction

  // receiver ready
  always @(negedge clk) begin
    if (stall_hit) begin
      tready_level = 1'b0;
      stall_hit = 1'b0;
      stall_armed = 1'b0;
    end
    m_axis_tready <= tready_level;
  end

  // interrupt pin, seen at falling edges
  bit irq_level = 1'b0;
  longint irq_rise_cycle = -1;
  longint irq_fall_cycle = -1;

  always @(negedge clk) begin
    if (outputs_armed && !$isunknown(irq)) begin
      if (irq && !irq_level) irq_rise_cycle = cycle;
      if (!irq && irq_level) irq_fall_cycle = cycle;
      irq_level = irq;
    end
    if (header_taken) begin
      if (header_report < DEPTH) irq_at_header[header_report] = irq === 1'b1;
      header_taken = 1'b0;
    end
  end

  // register ring master
  bit [47:0] ring_leftover = '0;
  bit ring_leftover_known = 1'b1;
  bit [47:0] ring_request;
  int ring_expected_status = 1;
  bit ring_compare_data = 1'b0;
  bit ring_in_flight = 1'b0;
  bit ring_loaded = 1'b0;
  longint update_cycle = -1;

  task automatic ring_frame(input bit [47:0] request, output bit [47:0] response);
    for (int b = 47; b >= 0; b--) begin
      @(negedge ring_clk);
      response[b] = ring_out;
      ring_in = request[b];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_shift = 1'b0;
  endtask

  task automatic ring_load(bit [1:0] operation, bit [23:0] arg, bit [31:0] data);
    bit [47:0] old_frame;
    if (ring_in_flight) fail("ring access started while another is in flight");
    if (ring_loaded) fail("ring request loaded over another that was never updated");
    ring_request = {operation, arg[13:0], data};
    ring_expected_status = int'(arg[17:16]);
    ring_compare_data = operation == RING_WRITE || arg[20];
    ring_frame(ring_request, old_frame);
    if (ring_leftover_known && old_frame !== ring_leftover)
      fail($sformatf("idle frame register held %012h, expected %012h", old_frame, ring_leftover));
    ring_leftover_known = 1'b0;
    ring_loaded = 1'b1;
  endtask

  // the pulse starts at once, not at a falling ring_clk edge, so that a program can place it
  // on the first ring_clk edge after a clk event
  task automatic ring_pulse();
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = cycle;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_in_flight = 1'b1;
    ring_loaded = 1'b0;
  endtask

  task automatic ring_start(bit [1:0] operation, bit [23:0] arg, bit [31:0] data);
    ring_load(operation, arg, data);
    ring_pulse();
  endtask

  task automatic ring_collect(bit any_status, output bit [31:0] value);
    bit [47:0] response;
    int got;
    if (!ring_in_flight) abort_run("ring response collected with no access in flight");
    repeat (15) @(negedge ring_clk);
    ring_frame('0, response);
    ring_in_flight = 1'b0;
    ring_leftover = '0;
    ring_leftover_known = 1'b1;
    value = response[31:0];
    got = int'(response[47:46]);
    if ($isunknown(response)) begin
      fail($sformatf("ring response %012h has X or Z bits (request %012h)", response, ring_request));
    end else if (got == 0) begin
      fail($sformatf("ring response still busy: %012h (request %012h)", response, ring_request));
    end else if (!any_status && got != ring_expected_status) begin
      fail($sformatf("ring status %0d, expected %0d: response %012h, request %012h",
                     got, ring_expected_status, response, ring_request));
    end else if (got == 2) begin
      if (response[31:0] != 32'd0)
        fail($sformatf("not-ready response %012h carries data (request %012h)", response, ring_request));
    end else if (got == 1) begin
      if (response[45:32] != ring_request[45:32])
        fail($sformatf("ring response address %04h, request %04h", response[45:32], ring_request[45:32]));
      else if (ring_compare_data && response[31:0] != ring_request[31:0])
        fail($sformatf("ring %s of %04h gave data %08h, expected %08h",
                       ring_request[47:46] == RING_WRITE ? "write" : "read",
                       ring_request[45:32], response[31:0], ring_request[31:0]));
    end
  endtask

  task automatic ring_access(bit [1:0] operation, bit [23:0] arg, bit [31:0] data, output bit [31:0] value);
    ring_start(operation, arg, data);
    ring_collect(1'b0, value);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    // an update at the first edge after release must be ignored
    ring_rst_n = 1'b1;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_leftover = RING_RESET_FRAME;
    ring_leftover_known = 1'b1;
  endtask

  // core reset
  longint release_cycle = 0;

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // waits
  task automatic wait_fill();
    longint start = cycle;
    // the fill starts only once the core is out of reset
    while (cycle < release_cycle + 8) @(posedge clk);
    @(posedge clk);
    while (status[2] !== 1'b0) begin
      if (cycle - start > FILL_TIMEOUT) abort_run("WAIT_FILL timed out");
      @(posedge clk);
    end
  endtask

  task automatic wait_reports(int count);
    longint start = cycle;
    while (reports_received < count) begin
      if (cycle - start > REPORT_TIMEOUT)
        abort_run($sformatf("WAIT_REPORTS %0d timed out with %0d reports", count, reports_received));
      @(posedge clk);
    end
  endtask

  task automatic stall_sums();
    longint start = cycle;
    tready_level = 1'b1;
    stall_armed = 1'b1;
    while (stall_armed || stall_hit) begin
      if (cycle - start > REPORT_TIMEOUT) abort_run("STALL_SUMS saw no header");
      @(posedge clk);
    end
  endtask

  function automatic void open_stream(longint periods);
    stream_idle = 1'b0;
    stream_first = -1;
    samples_left += 255 * periods;
  endfunction

  // interrupt pin
  // read a little after a falling edge, once the watch has seen it
  task automatic irq_settle();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic irq_check(bit level, bit steady);
    if (steady && stream_first < 0) abort_run("IRQ steady with no stream begun");
    irq_settle();
    if (irq_level !== level) fail($sformatf("irq %0b, expected %0b", irq_level, level));
    if (steady && (level ? irq_fall_cycle : irq_rise_cycle) >= stream_first)
      fail($sformatf("irq changed at cycle %0d, after the stream began at cycle %0d",
                     level ? irq_fall_cycle : irq_rise_cycle, stream_first));
  endtask

  task automatic irq_header_check(int report);
    if (report >= reports_received || report >= DEPTH)
      abort_run($sformatf("IRQ_HEADER for report %0d with %0d received", report, reports_received));
    else if (!irq_at_header[report])
      fail($sformatf("irq low one cycle after the header of report %0d", report));
  endtask

  // rise_offset counts from the first sample of a stream to the irq rise of a report,
  // fall_offset from the ring edge of an update to the irq fall of its clear
  longint rise_offset = -1;
  longint fall_offset = -1;

  task automatic irq_mark(bit level, longint limit);
    longint start = cycle;
    while (irq_level !== level) begin
      if (cycle - start > limit) abort_run($sformatf("IRQ_MARK: irq never reached %0b", level));
      irq_settle();
    end
    if (level) begin
      if (stream_first < 0 || irq_rise_cycle <= stream_first)
        abort_run("IRQ_MARK: no irq rise since the stream began");
      rise_offset = irq_rise_cycle - stream_first;
      note($sformatf("irq rose %0d cycles after the first sample", rise_offset));
    end else begin
      if (update_cycle < 0 || irq_fall_cycle <= update_cycle)
        abort_run("IRQ_MARK: no irq fall since the last update");
      fall_offset = irq_fall_cycle - update_cycle;
      note($sformatf("irq fell %0d cycles after the update edge", fall_offset));
    end
  endtask

  // clk edges counted up to time t, since the clock first rises half a period after time 0
  function automatic longint cycle_at(real t);
    return longint'($floor(t / period_ns + 0.5));
  endfunction

  // the first sample and the ring edge of the update are placed so that the write lands on the
  // edge that writes the report timed by the marks, lead cycles after the first sample
  task automatic stream_meet(longint periods);
    longint lead;
    longint target;
    longint first;
    real start_time;
    int edges;
    if (!ring_loaded) abort_run("STREAM_MEET without a loaded request");
    if (rise_offset < 0 || fall_offset < 0) abort_run("STREAM_MEET before both IRQ_MARKs");
    lead = rise_offset - fall_offset;
    if (lead < 16) abort_run($sformatf("STREAM_MEET: the report comes %0d cycles after the stream", lead));
    @(posedge ring_clk);
    start_time = $realtime;
    edges = 1;
    while (cycle_at(start_time + RING_PERIOD * edges) - lead < cycle + 2) edges++;
    target = cycle_at(start_time + RING_PERIOD * edges);
    first = target - lead;

    while (cycle < first - 1) @(negedge clk);
    @(posedge clk);
    open_stream(periods);

    // the update goes up between the two ring edges before the target
    while ($realtime < start_time + RING_PERIOD * (edges - 1) - 1.0) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_pulse();
    if (stream_first != first) fail($sformatf("STREAM_MEET: first sample at cycle %0d, planned %0d", stream_first, first));
    if (update_cycle != target) fail($sformatf("STREAM_MEET: update edge after cycle %0d, planned %0d", update_cycle, target));
    note($sformatf("update edge after cycle %0d, first sample at cycle %0d", update_cycle, first));
  endtask

  // figures
  longint lanes = 0;

  task automatic print_figure(longint first, longint last, longint dwell);
    longint reports = last - first;
    longint span;
    longint per_report;
    if (last <= first || last >= longint'(reports_received) || last >= longint'(DEPTH)) begin
      fail($sformatf("FIGURE over reports %0d to %0d with %0d received", first, last, reports_received));
      return;
    end
    span = header_cycle[13'(last)] - header_cycle[13'(first)];
    per_report = (2 * span + reports) / (2 * reports);
    $display("FIGURE hypothesis_cycles %0d", per_report);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE dwell_periods %0d", dwell);
    // whole dwells of every lane must give 255 x dwell / lanes
    if (lanes > 0 && reports % lanes == 0) begin
      longint wanted = (2 * 255 * dwell + lanes) / (2 * lanes);
      if (per_report > wanted + 1 || per_report < wanted - 1)
        fail($sformatf("hypothesis_cycles %0d, expected %0d", per_report, wanted));
    end
  endtask

  // program interpreter
  task automatic load_files();
    string case_dir;
    string program_path;
    string expected_path;
    int fd;
    if (!$value$plusargs("test=%s", test_name)) abort_run("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";
    program_path = {case_dir, test_name, ".prog.hex"};
    expected_path = {case_dir, test_name, ".exp.hex"};
    foreach (program_words[i]) program_words[i] = '0;
    foreach (expected_words[i]) expected_words[i] = '0;
    fd = $fopen(program_path, "r");
    if (fd == 0) abort_run({"cannot open ", program_path});
    $fclose(fd);
    fd = $fopen(expected_path, "r");
    if (fd == 0) abort_run({"cannot open ", expected_path});
    $fclose(fd);
    $readmemh(program_path, program_words);
    $readmemh(expected_path, expected_words);
    if (program_words[0][63:56] == 8'h00) abort_run({program_path, " holds no operation"});
    while (expected_count < DEPTH &&
           (expected_words[expected_count][63:56] == HEADER || expected_words[expected_count][63:56] == SUMS))
      expected_count++;
    for (int i = expected_count; i < DEPTH; i++)
      if (expected_words[i] != '0) begin
        abort_run($sformatf("%s entry %0d is not a report beat: %016h", expected_path, i, expected_words[i]));
        break;
      end
    note($sformatf("%0d expected beats", expected_count));
  endtask

  task automatic start_up();
    bit [31:0] value;
    // both resets start high so that every synchronizer output falls once, whatever
    // state the simulator starts from
    fork
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    ring_leftover = RING_RESET_FRAME;
    ring_access(RING_READ, 24'h010000, 32'h0, value);
    if (value[31:8] != 24'h5046_02) fail($sformatf("CAPABILITY reads %08h", value));
    lanes = longint'(value[7:0]);
    note($sformatf("CAPABILITY %08h, %0d lanes", value, lanes));
  endtask

  task automatic run_program();
    bit [31:0] value;
    for (int pc = 0; pc < DEPTH; pc++) begin
      bit [7:0] op = program_words[pc][63:56];
      bit [23:0] arg = program_words[pc][55:32];
      bit [31:0] data = program_words[pc][31:0];
      program_word = pc;
      case (op)
        8'h00: return;
        8'h01: ring_access(RING_WRITE, arg, data, value);
        8'h02: ring_access(RING_READ, arg, data, value);
        8'h03: wait_fill();
        8'h04: ring_start(RING_WRITE, arg, data);
        8'h05: ring_collect(arg[21], value);
        8'h06: ring_start(RING_READ, arg, data);
        8'h07: ring_load(arg[22] ? RING_WRITE : RING_READ, arg, data);
        8'h08: begin
          if (ring_loaded) begin
            ring_pulse();
            ring_expected_status = int'(arg[17:16]);
          end else begin
            // over the idle frame the pulse is no operation, and the next access checks
            // that the frame register did not change
            if (ring_in_flight || !ring_leftover_known) abort_run("UPDATE over an unknown frame");
            ring_update = 1'b1;
            @(posedge ring_clk);
            @(negedge ring_clk);
            ring_update = 1'b0;
          end
        end
        8'h10: make_code(arg[7:0], arg[15:8]);
        8'h11: begin
          if (target_count >= 4) abort_run("more than four targets");
          if (arg[7:0] > 8'd254) abort_run($sformatf("target delay %0d", arg[7:0]));
          target_delay[target_count] = int'(arg[7:0]);
          target_i[target_count] = int'($signed(arg[15:8]));
          target_q[target_count] = int'($signed(arg[23:16]));
          target_count++;
        end
        8'h12: begin
          if (arg[3:0] > 4'd7 || data == 0) abort_run("bad NOISE operation");
          noise_bits = int'(arg[3:0]);
          noise_state = data;
        end
        8'h13: begin
          if (arg[7:0] != 0 && data == 0) abort_run("bad GAPS operation");
          gap_threshold = int'(arg[7:0]);
          gap_state = data;
        end
        8'h14: begin
          if (strobe_error_count >= 2) abort_run("more than two strobe errors");
          if (((data % 255) == 0) != arg[0]) abort_run("strobe error kind does not fit its index");
          strobe_error_index[strobe_error_count] = longint'(data);
          strobe_error_missing[strobe_error_count] = arg[0];
          strobe_error_count++;
        end
        8'h20: begin
          @(posedge clk);
          open_stream(longint'(data));
        end
        8'h21: wait (stream_idle);
        8'h30: repeat (data) @(posedge clk);
        8'h31: begin
          stall_armed = 1'b0;
          tready_level = arg[0];
        end
        8'h32: wait_reports(int'(data));
        8'h33: if (reports_received != int'(data))
                 fail($sformatf("%0d reports received, expected %0d", reports_received, data));
        8'h34: stall_sums();
        8'h35: irq_check(arg[0], arg[1]);
        8'h36: irq_header_check(int'(data));
        8'h37: irq_mark(arg[0], longint'(data));
        8'h38: begin
          stream_meet(longint'(data));
          ring_expected_status = int'(arg[17:16]);
        end
        8'h40: print_figure(longint'(arg[11:0]), longint'(data), longint'(arg[23:12]));
        8'h50: core_reset(int'(data));
        8'h51: ring_reset(int'(data));
        8'h52: begin
          if (2 * int'(data) > expected_count)
            abort_run($sformatf("EXPECT_CUT to report %0d of %0d", data, expected_count / 2));
          expected_pointer = 2 * int'(data);
          cut_pending = 1'b1;
          header_open = 1'b0;
        end
        8'h53: skip_left += int'(data);
        default: abort_run($sformatf("unknown operation %016h at word %0d", program_words[pc], pc));
      endcase
    end
    abort_run("program has no END");
  endtask

  task automatic final_checks();
    if (expected_pointer != expected_count)
      fail($sformatf("%0d of %0d expected beats received", expected_pointer, expected_count));
    if (skip_left != 0) fail($sformatf("%0d skipped reports never arrived", skip_left));
    if (cut_pending) fail("no header arrived after EXPECT_CUT");
    if (ring_in_flight) fail("ring access never collected");
    if (ring_loaded) fail("ring request loaded but never updated");
    note($sformatf("%0d beats, %0d reports received", beats_received, reports_received));
  endtask

  initial begin
    make_code(8'hB8, 8'h01);
    load_files();
    start_up();
    run_program();
    final_checks();
    finish_run();
  end

endmodule
