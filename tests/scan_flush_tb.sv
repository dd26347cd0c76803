`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD = 40.0;
  localparam bit [6:0] MARKER = 7'b0111110;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic ring_out;
  logic [7:0] status;
  logic irq;

  pilotfish dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (16'h0000),
    .s_axis_tvalid (1'b0),
    .period_strobe (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .status        (status),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both tester clocks in phase
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // the marker goes in first, then 0011 repeated
  function automatic bit pattern(int cycle);
    if (cycle < 7) return MARKER[6 - cycle];
    return ((cycle - 7) % 4) >= 2;
  endfunction

  int cycles = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 16) begin
      $display("SCAN FAIL: no +cycles=N of 16 or more");
      $error("no +cycles");
      $finish;
    end
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {8{pattern(cycle)}};
      @(posedge clk);
      #(PERIOD / 4.0);
      $display("SHIFT %0d %b %b", cycle, scan_in[0], scan_out);
      @(negedge clk);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
