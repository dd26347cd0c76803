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
        .m_axis_tready (m_axis_tready),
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

    // outputs side by side, one field a port
    logic [WIDTH-1:0] design_ports;
    logic [WIDTH-1:0] reference_ports;

    assign design_ports = {m_axis_tdata, m_axis_tvalid, m_axis_tlast, ring_out, status, irq, scan_out};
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
            if (design_field !== reference_field) begin
                mismatches++;
                if (mismatches <= MESSAGE_LIMIT)
                    $display("PORT MISMATCH %s sampled at %0.3f ns: %s is %0h in the design and %0h in release 1.2",
                             run, $realtime, names[p], design_field, reference_field);
                else if (mismatches == MESSAGE_LIMIT + 1)
                    $display("PORT MISMATCH %s: further mismatches are counted only", run);
            end
        end
    endfunction

    // Each event samples both sides as they stood before it (the preponed values), so every
    // settled value that lasted to a clock edge or to a change of either side is compared once
    // it ends, and two sides that settle in different delta cycles of one step never race.
    property same_ports;
        @(clk or ring_clk or design_ports or reference_ports) design_ports === reference_ports;
    endproperty

    assert property (same_ports)
    else if ($realtime != last_report) begin
        last_report = $realtime;
        report($sampled(design_ports), $sampled(reference_ports));
    end

    final begin
        $display("PORT COMPARE %s: %0d clk edges, %0d ring_clk edges, %0d output changes, %0d port mismatches",
                 run, clk_edges, ring_edges, changes, mismatches);
        if (mismatches == 0) begin
            $display("PORT COMPARE PASS %s", run);
        end else begin
            $display("PORT COMPARE FAIL %s", run);
            $error("PORT COMPARE FAIL %s: %0d port mismatches", run, mismatches);
        end
    end

endmodule
