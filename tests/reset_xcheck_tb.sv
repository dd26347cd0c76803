`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 5.555;
  localparam real RING_PERIOD = 50.0;
  localparam int RUN_CYCLES = 2000;

  // every input is driven to a legal value from time 0, resets low
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic ring_out;
  logic [7:0] status;
  logic irq;
  logic [7:0] scan_out;

  pilotfish dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'h0000),
    .s_axis_tvalid (1'b0),
    .period_strobe (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .status        (status),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // outputs are judged once both synchronizers have passed the reset on
  int clk_edges = 0;
  int ring_edges = 0;
  int errors = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge clk)
    if (clk_edges >= 3) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast, status, irq, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: tvalid %b tlast %b status %b irq %b scan_out %b", clk_edges,
                   m_axis_tvalid, m_axis_tlast, status, irq, scan_out);
      end
    end

  always @(negedge ring_clk)
    if (ring_edges >= 3 && $isunknown(ring_out)) begin
      errors++;
      if (errors <= 10) $display("ERROR ring cycle %0d: ring_out %b", ring_edges, ring_out);
    end

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // the lane count of the configuration, so that a run at the wrong one fails
  int lanes = 0;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    repeat (RUN_CYCLES) @(posedge clk);
    $display("XCHECK %0d lanes, %0d clk cycles", $bits(dut.lane_mask), RUN_CYCLES);
    if ($bits(dut.lane_mask) != lanes) begin
      errors++;
      $display("ERROR %0d lanes, %0d expected (+lanes=N)", $bits(dut.lane_mask), lanes);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d faults", errors);
      $error("unknown control outputs after reset, or the wrong lane count");
    end
    $finish;
  end

endmodule
