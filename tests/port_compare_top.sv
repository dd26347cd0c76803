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

    localparam int MESSAGE_LIMIT = 20;
    localparam int PORTS = 7;
    localparam int WIDTH = 84;
    localparam int STREAM_PORTS = 3;

    // PORT_COMPARE_STREAM compares the report stream beat by beat in order instead of cycle for
    // cycle, for a design whose output stage has timing of its own, and counts every difference
    // by port and kind
`ifdef PORT_COMPARE_STREAM
    localparam bit STREAM = 1'b1;
`else
    localparam bit STREAM = 1'b0;
`endif
    localparam logic [WIDTH-1:0] CYCLE_FIELDS = STREAM ? {{(WIDTH - 18){1'b0}}, 18'h3ffff} : '1;

    logic        design_tvalid;
    logic        tready;
    logic [63:0] reference_tdata;
    logic        reference_tvalid;
    logic        reference_tlast;
    logic        reference_ring_out;
    logic [7:0]  reference_status;
    logic        reference_irq;
    logic [7:0]  reference_scan_out;

    design_pilotfish #(
        .LANES (LANES)
    ) u_design (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .period_strobe (period_strobe),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (design_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (tready),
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

    reference_pilotfish #(
        .LANES (LANES)
    ) u_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .period_strobe (period_strobe),
        .m_axis_tdata  (reference_tdata),
        .m_axis_tvalid (reference_tvalid),
        .m_axis_tlast  (reference_tlast),
        .m_axis_tready (tready),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in       (ring_in),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .ring_out      (reference_ring_out),
        .status        (reference_status),
        .irq           (reference_irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (reference_scan_out)
    );

    // With +late_ready a receiver in this wrapper raises tready for both sides only after it has seen
    // tvalid for the next number of edges in waits, and drops it after each beat, or after the sums
    // beat when it keeps tready for a whole report. The bench sees tvalid only while this receiver is
    // ready, so it takes the same beats as both sides.
    bit late = 1'b0;
    logic receiver_ready = 1'b0;
    int waits [12] = '{1, 2, 1, 5, 1, 1, 9, 3, 1, 17, 1, 4};
    int wait_index = 0;
    int seen = 0;
    int stalled = 0;
    bit keep = 1'b0;
    bit drop = 1'b0;
    bit valid_before = 1'b0;
    bit taken_before = 1'b0;
    bit sums_before = 1'b0;
    bit beat_rose = 1'b0;
    bit beat_queued = 1'b0;
    longint late_beats = 0;
    longint late_headers = 0;
    longint next_cycle_headers = 0;
    longint queued_headers = 0;
    longint kept_sums = 0;
    int longest_wait = 0;

    initial late = $test$plusargs("late_ready");

    assign tready = late ? m_axis_tready & receiver_ready : m_axis_tready;
    assign m_axis_tvalid = late ? design_tvalid & receiver_ready : design_tvalid;

    // seen counts the edges at which the receiver found tvalid high with its tready low, stalled the
    // edges at which the beat waited for either tready
    always @(posedge clk) begin
        if (late) begin
            bit valid;
            bit taken;
            valid = design_tvalid === 1'b1;
            taken = valid && tready === 1'b1;

            if (!valid || taken_before) begin
                seen = 0;
                stalled = 0;
            end
            if (valid && (!valid_before || taken_before)) begin
                beat_rose = !valid_before;
                beat_queued = sums_before;
            end
            if (valid && receiver_ready !== 1'b1) seen++;

            if (taken) begin
                late_beats++;
                if (stalled > longest_wait) longest_wait = stalled;
                if (m_axis_tlast !== 1'b1) begin
                    late_headers++;
                    if (beat_rose && stalled == 1) next_cycle_headers++;
                    if (beat_queued) queued_headers++;
                    keep = late_headers % 3 == 0;
                    drop = !keep;
                end else begin
                    if (keep) kept_sums++;
                    keep = 1'b0;
                    drop = 1'b1;
                end
            end else if (valid) begin
                stalled++;
            end
            valid_before = valid;
            taken_before = taken;
            sums_before = taken && m_axis_tlast === 1'b1;
        end
    end

    always @(negedge clk) begin
        if (late) begin
            if (drop) begin
                receiver_ready <= 1'b0;
                drop = 1'b0;
                wait_index = (wait_index + 1) % $size(waits);
            end else if (receiver_ready !== 1'b1 && seen >= waits[wait_index]) begin
                receiver_ready <= 1'b1;
            end
        end
    end

    // outputs side by side, one field a port
    logic [WIDTH-1:0] design_ports;
    logic [WIDTH-1:0] reference_ports;

    assign design_ports = {m_axis_tdata, design_tvalid, m_axis_tlast, ring_out, status, irq, scan_out};
    assign reference_ports = {reference_tdata, reference_tvalid, reference_tlast, reference_ring_out,
                              reference_status, reference_irq, reference_scan_out};

    string names [PORTS] = '{"m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "ring_out", "status", "irq", "scan_out"};
    int widths [PORTS] = '{64, 1, 1, 1, 8, 1, 8};

    string run = "";
    longint mismatches = 0;
    longint clk_edges = 0;
    longint ring_edges = 0;
    longint changes = 0;
    realtime last_report = -1.0;

    // lane counts as each side elaborated them, since release 1.2 takes LANES from this wrapper alone
    initial begin
        if (!$value$plusargs("port_compare_run=%s", run) && !$value$plusargs("test=%s", run)) run = "unnamed";
        $display("PORT COMPARE LANES %s: design %0d, release 1.2 %0d", run, $bits(u_design.lane_mask),
                 $bits(u_reference.lane_mask));
    end

    always @(clk) clk_edges++;
    always @(ring_clk) ring_edges++;
    always @(design_ports or reference_ports) changes++;

    // differences by port and kind, with their count and first time
    longint class_count [string];
    realtime class_first [string];

    function automatic void classify(string name);
        if (!class_count.exists(name)) begin
            class_count[name] = 0;
            class_first[name] = $realtime;
        end
        class_count[name]++;
    endfunction

    // the ring access whose response the frame register holds: the last request that was updated
    logic [47:0] ring_shadow;
    logic [15:0] ring_access;
    bit ring_access_seen = 1'b0;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_shadow <= '0;
        end else if (ring_shift) begin
            ring_shadow <= {ring_shadow[46:0], ring_in};
        end else if (ring_update && ring_shadow[47] != ring_shadow[46]) begin
            ring_access <= {2'b00, ring_shadow[45:32]};
            ring_access_seen <= 1'b1;
        end
    end

    function automatic void report(logic [WIDTH-1:0] design_value, logic [WIDTH-1:0] reference_value);
        int low = WIDTH;
        for (int p = 0; p < PORTS; p++) begin
            logic [63:0] design_field;
            logic [63:0] reference_field;
            design_field = '0;
            reference_field = '0;
            low -= widths[p];
            for (int b = 0; b < widths[p]; b++) begin
                design_field[b] = design_value[low + b];
                reference_field[b] = reference_value[low + b];
            end
            if (STREAM && p < STREAM_PORTS) continue;
            if (design_field !== reference_field) begin
                string name = "";
                mismatches++;
                if (STREAM && names[p] == "status") begin
                    for (int b = 0; b < widths[p]; b++)
                        if (design_field[b] !== reference_field[b]) classify($sformatf("status[%0d]", b));
                end else if (STREAM && names[p] == "ring_out") begin
                    name = ring_access_seen ? $sformatf("ring_out %04h", ring_access) : "ring_out none";
                    classify(name);
                    name = {" (", name, ")"};
                end else if (STREAM) begin
                    classify(names[p]);
                end
                if (mismatches <= MESSAGE_LIMIT)
                    $display("PORT MISMATCH %s sampled at %0.3f ns: %s is %0h in the design and %0h in release 1.2%s",
                             run, $realtime, names[p], design_field, reference_field, name);
                else if (mismatches == MESSAGE_LIMIT + 1)
                    $display("PORT MISMATCH %s: further mismatches are counted only", run);
            end
        end
    endfunction

    // Each event samples both sides as they stood before it (the preponed values), so every
    // settled value that lasted to a clock edge or to a change of either side is compared once
    // it ends, and two sides that settle in different delta cycles of one step never race.
    property same_ports;
        @(clk or ring_clk or design_ports or reference_ports)
            STREAM ? (design_ports & CYCLE_FIELDS) === (reference_ports & CYCLE_FIELDS) : design_ports === reference_ports;
    endproperty

    assert property (same_ports)
    else if ($realtime != last_report) begin
        last_report = $realtime;
        report($sampled(design_ports), $sampled(reference_ports));
    end

    // Report beats (taken with tvalid and tready) pair up in order, whenever they were taken. After
    // the first dropped report of either side the two streams may part, so a later beat that differs
    // is counted apart.
    longint design_taken = 0;
    longint reference_taken = 0;
    longint design_drops = 0;
    longint reference_drops = 0;
    longint paired = 0;

    if (STREAM) begin : gen_stream
        logic [64:0] design_beats [$];
        logic [64:0] reference_beats [$];

        always @(posedge clk) begin
            logic [64:0] design_beat;
            logic [64:0] reference_beat;
            string name;
            if (design_tvalid === 1'b1 && tready === 1'b1) begin
                design_beats.push_back({m_axis_tlast, m_axis_tdata});
                design_taken++;
            end
            if (reference_tvalid === 1'b1 && tready === 1'b1) begin
                reference_beats.push_back({reference_tlast, reference_tdata});
                reference_taken++;
            end
            if (u_design.report_drop === 1'b1) design_drops++;
            if (u_reference.report_drop === 1'b1) reference_drops++;

            while (design_beats.size() > 0 && reference_beats.size() > 0) begin
                design_beat = design_beats.pop_front();
                reference_beat = reference_beats.pop_front();
                if (design_beat !== reference_beat) begin
                    name = (design_drops + reference_drops > 0) ? "stream beat_after_drop" : "stream beat";
                    mismatches++;
                    classify(name);
                    if (mismatches <= MESSAGE_LIMIT)
                        $display("PORT MISMATCH %s taken by %0.3f ns: beat %0d is %016h/%0b in the design and %016h/%0b in release 1.2 (%s)",
                                 run, $realtime, paired, design_beat[63:0], design_beat[64], reference_beat[63:0],
                                 reference_beat[64], name);
                    else if (mismatches == MESSAGE_LIMIT + 1)
                        $display("PORT MISMATCH %s: further mismatches are counted only", run);
                end
                paired++;
            end
        end
    end

    final begin
        // every report written is either sent or dropped on both sides
        if (STREAM) begin
            $display("PORT STREAM %s: %0d beats paired, design %0d beats and %0d drops, release 1.2 %0d beats and %0d drops",
                     run, paired, design_taken, design_drops, reference_taken, reference_drops);
            if (design_taken != reference_taken) begin
                mismatches++;
                classify("stream count");
            end
            if (design_taken + 2 * design_drops != reference_taken + 2 * reference_drops) begin
                mismatches++;
                classify("stream reports");
            end
        end

        if (late)
            $display("PORT RECEIVER %s: late, %0d beats, %0d headers, %0d after one cycle, %0d back to back, %0d sums kept, longest wait %0d",
                     run, late_beats, late_headers, next_cycle_headers, queued_headers, kept_sums, longest_wait);
        $display("PORT COMPARE %s: %0d clk edges, %0d ring_clk edges, %0d output changes, %0d port mismatches",
                 run, clk_edges, ring_edges, changes, mismatches);
        if (STREAM) begin
            // the summary judges the differences against the expected list, so no error here
            foreach (class_count[name])
                $display("PORT DIFFERENCE %s: %s, %0d mismatches, first at %0.3f ns", run, name, class_count[name],
                         class_first[name]);
            $display("PORT COMPARE %s %s", mismatches == 0 ? "PASS" : "FAIL", run);
        end else if (mismatches == 0) begin
            $display("PORT COMPARE PASS %s", run);
        end else begin
            $display("PORT COMPARE FAIL %s", run);
            $error("PORT COMPARE FAIL %s: %0d port mismatches", run, mismatches);
        end
    end

endmodule
