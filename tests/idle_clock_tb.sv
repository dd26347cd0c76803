`timescale 1ns/1ps

module idle_clock_tb;

  // the RTL takes 8 to 16 lanes, and the coarse bank is the unit after the last lane it can have
  localparam int MOST_LANES = 16;
  localparam int COARSE = MOST_LANES;
  localparam int UNITS = COARSE + 1;
  localparam int MESSAGE_LIMIT = 10;

  // A unit keeps its clock for a few cycles after ENABLE falls, while it clears its flags, so it
  // is judged idle only this many cycles after it was last selected.
  localparam int DRAIN = 16;

  pilotfish_tb bench ();

  string test_name = "";
  int lanes = 0;
  int expected_lanes = 0;
  int messages = 0;
  bit reset_seen = 1'b0;
  longint sample_changes = 0;
  logic [15:0] last_sample;

  // lanes from 0, then the coarse bank
  int quiet [UNITS];
  bit ever_busy [UNITS];
  bit gate_found [UNITS];
  bit register_found [UNITS];
  longint watched [UNITS];
  longint enable_high [UNITS];
  longint idle_edges [UNITS];
  longint idle_changes [UNITS];
  longint busy_edges [UNITS];
  longint busy_changes [UNITS];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", expected_lanes));
    foreach (quiet[unit]) quiet[unit] = DRAIN;
  end

  function automatic int find(string text, string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part) return at;
    return -1;
  endfunction

  // unit of a watcher from its instance path
  function automatic int unit_of(string path);
    int at;
    int number;
    string rest;
    at = find(path, ".gen_lane");
    if (at >= 0) begin
      rest = path.substr(at, path.len() - 1);
      at = find(rest, "[");
      if (at >= 0 && $sscanf(rest.substr(at + 1, rest.len() - 1), "%d", number) == 1) return number;
    end
    if (find(path, ".u_coarse") >= 0) return COARSE;
    return -1;
  endfunction

  // registers start unknown, and the core reset synchronizer reads high before the first reset
  function automatic bit out_of_reset();
    return reset_seen && bench.dut.rst_core_n === 1'b1;
  endfunction

  function automatic bit idle(int unit);
    return unit >= 0 && out_of_reset() && quiet[unit] >= DRAIN;
  endfunction

  function automatic bit busy(int unit);
    return unit >= 0 && out_of_reset() && quiet[unit] < DRAIN;
  endfunction

  function automatic void fault(int unit, string what, string path);
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("IDLE CLOCK ERROR %s cycle %0d: %s %s at %s", test_name, bench.cycle,
               unit == COARSE ? "coarse bank" : $sformatf("lane %0d", unit), what, path);
  endfunction

  function automatic void enable_seen(int unit, string path);
    enable_high[unit]++;
    fault(unit, "gate enable high", path);
  endfunction

  function automatic void edge_seen(int unit, string path);
    idle_edges[unit]++;
    fault(unit, "gated clock edge", path);
  endfunction

  function automatic void change_seen(int unit, string path);
    idle_changes[unit]++;
    fault(unit, "operand change", path);
  endfunction

  // selection by the configuration registers
  always @(posedge bench.clk) begin
    logic selected;
    lanes = $bits(bench.dut.lane_mask);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit == COARSE)
        selected = bench.dut.coarse_enable;
      else if (unit < lanes)
        selected = bench.dut.lane_mask[unit];
      else
        selected = 1'b0;
      if (bench.dut.enable !== 1'b0 && selected !== 1'b0) begin
        quiet[unit] = 0;
        if (out_of_reset()) ever_busy[unit] = 1'b1;
      end else if (quiet[unit] < DRAIN) begin
        quiet[unit]++;
      end
    end
  end

  always @(negedge bench.clk) begin
    if (bench.dut.rst_core_n === 1'b0) reset_seen = 1'b1;
    for (int unit = 0; unit < UNITS; unit++)
      if (idle(unit)) watched[unit]++;
    if (out_of_reset() && bench.dut.s_axis_tdata !== last_sample) sample_changes++;
    last_sample = bench.dut.s_axis_tdata;
  end

  final begin
    int idle_lanes;
    int busy_lanes;
    longint faults;
    longint longest;
    bit failed;
    string verdict;
    idle_lanes = 0;
    busy_lanes = 0;
    faults = 0;
    longest = 0;
    failed = lanes == 0 || lanes > MOST_LANES || lanes != expected_lanes || sample_changes == 0;
    if (lanes == 0) $display("IDLE CLOCK ERROR %s: the run never reached a clock edge", test_name);
    else if (lanes > MOST_LANES) $display("IDLE CLOCK ERROR %s: %0d lanes, at most %0d watched", test_name, lanes, MOST_LANES);
    else if (expected_lanes == 0) $display("IDLE CLOCK ERROR %s: no +lanes=N given", test_name);
    else if (lanes != expected_lanes) $display("IDLE CLOCK ERROR %s: %0d lanes, %0d expected", test_name, lanes, expected_lanes);
    else if (sample_changes == 0) $display("IDLE CLOCK ERROR %s: s_axis_tdata never changed", test_name);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit >= lanes && unit != COARSE) continue;
      faults += enable_high[unit] + idle_edges[unit] + idle_changes[unit];
      if (!gate_found[unit] || !register_found[unit]) begin
        $display("IDLE CLOCK ERROR %s: unit %0d has no gate or operand watcher", test_name, unit);
        failed = 1'b1;
      end
      if (ever_busy[unit]) begin
        if (unit != COARSE) busy_lanes++;
        if (busy_edges[unit] == 0 || busy_changes[unit] == 0) begin
          $display("IDLE CLOCK ERROR %s: unit %0d selected but never clocked or changed", test_name, unit);
          failed = 1'b1;
        end
      end else begin
        if (unit != COARSE) idle_lanes++;
        if (watched[unit] == 0) begin
          $display("IDLE CLOCK ERROR %s: unit %0d never watched while idle", test_name, unit);
          failed = 1'b1;
        end
      end
      if (watched[unit] > longest) longest = watched[unit];
    end
    failed |= faults != 0;
    verdict = failed ? "FAIL" : "PASS";
    $display("%s: %0d lanes, %0d idle and %0d busy, coarse bank %s; %0d idle cycles watched; %0d gate enables, %0d gated edges, %0d operand changes while idle; %0d sample changes",
             test_name, lanes, idle_lanes, busy_lanes, ever_busy[COARSE] ? "busy" : "idle", longest,
             total(enable_high), total(idle_edges), total(idle_changes), sample_changes);
    $display("IDLE CLOCK %s", verdict);
    if (failed) $error("IDLE CLOCK FAIL in %s", test_name);
  end

  function automatic longint total(longint figures [UNITS]);
    longint sum = 0;
    foreach (figures[unit]) sum += figures[unit];
    return sum;
  endfunction

endmodule

// every clock gate cell; only those of a lane or of the coarse bank are judged
module idle_gate_watch (
    input logic clk,
    input logic gate,
    input logic gated_clk
);

  string path;
  int unit = -1;
  bit idle_before;
  bit busy_before;

  initial begin
    path = $sformatf("%m");
    unit = idle_clock_tb.unit_of(path);
    if (unit >= 0) idle_clock_tb.gate_found[unit] = 1'b1;
  end

  // the cell latches its enable while the clock is low
  always @(negedge clk) begin
    idle_before = idle_clock_tb.idle(unit);
    busy_before = idle_clock_tb.busy(unit);
    if (idle_before && gate !== 1'b0) idle_clock_tb.enable_seen(unit, path);
  end

  always @(posedge gated_clk) begin
    if (idle_before)
      idle_clock_tb.edge_seen(unit, path);
    else if (busy_before)
      idle_clock_tb.busy_edges[unit]++;
  end

endmodule

// operand registers at the adders, or copies of the sample bus
module idle_register_watch #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic [WIDTH-1:0] value
);

  string path;
  int unit = -1;
  logic [WIDTH-1:0] last;
  bit idle_before;
  bit busy_before;

  initial begin
    path = $sformatf("%m");
    unit = idle_clock_tb.unit_of(path);
    if (unit >= 0) idle_clock_tb.register_found[unit] = 1'b1;
  end

  always @(negedge clk) begin
    if (value !== last) begin
      if (idle_before && idle_clock_tb.idle(unit))
        idle_clock_tb.change_seen(unit, path);
      else if (busy_before && idle_clock_tb.busy(unit))
        idle_clock_tb.busy_changes[unit]++;
    end
    last = value;
    idle_before = idle_clock_tb.idle(unit);
    busy_before = idle_clock_tb.busy(unit);
  end

endmodule

module idle_copy_watch #(
    parameter int LANES = 16
) (
    input logic                   clk,
    input logic [LANES-1:0][17:0] lane_sample,
    input logic [3:0][17:0]       coarse_sample
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_copy
    idle_register_watch #(.WIDTH(18)) u_watch (.clk(clk), .value(lane_sample[lane]));
  end

  idle_register_watch #(.WIDTH(72)) u_coarse_copy (.clk(clk), .value(coarse_sample));

endmodule

bind sg13g2_slgcp_1 idle_gate_watch u_idle_watch (
    .clk       (CLK),
    .gate      (GATE),
    .gated_clk (GCLK)
);

bind fine_lane idle_register_watch #(
    .WIDTH ($bits({op_i, op_q, plus_early, plus_late}))
) u_idle_watch (
    .clk   (clk),
    .value ({op_i, op_q, plus_early, plus_late})
);

bind coarse_bank idle_register_watch #(
    .WIDTH ($bits({operand_i, operand_q, plus}))
) u_idle_watch (
    .clk   (clk),
    .value ({operand_i, operand_q, plus})
);

bind sample_in idle_copy_watch #(
    .LANES (LANES)
) u_idle_watch (
    .clk           (clk),
    .lane_sample   (lane_sample),
    .coarse_sample (coarse_sample)
);
