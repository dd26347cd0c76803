Placement with the test controls at 0 ns
========================================

The flow constraints give scan_en and test_mode the whole core period. The RTL at this run had
26,247 cells and 6,253 flops. The placement passed the check step, the floorplan check, the proof
of the stitched netlist against the RTL and sign-off's early run (SIGNOFF PARTIAL, with lock,
constrained, exceptions and sdc passed in both modes). The whole chain took 31 s to the placed
check, 15 s for the proof and 50 s for the early run, on 8 threads.

Placed timing at the slow corner (estimated wires, ideal clocks, scan flops, 5% derates, 0.2143 ns
setup uncertainty):

====================  =========  =========  ==========================================================
Endpoints             place_02   place_03   worst path in place_03
====================  =========  =========  ==========================================================
all, flow             -0.058     0.890      u_period_proc.part_middle[1] to u_period_proc.product[28]
memory reads          0.724      0.949      u_hyp_table.u_sram/A_DOUT[12] to u_hyp_table.rdata[12]
lane accumulators     1.163      1.475      gen_lane[8].u_lane.restart_early to acc_early_q[15]
coarse accumulators   1.181      1.599      u_coarse_bank.lag_start[10] to acc_q[186]
period processor      0.614      0.890      u_period_proc.part_middle[1] to product[28]
report output         0.897      1.374      m_axis_tready to u_report_out.m_axis_tdata[2]
clock gate enables    3.592      4.052      u_ring_if.request_frame[47] to u_response_gate GATE
TNS                   -0.064     0.000
====================  =========  =========  ==========================================================

The SRAM reads are the tightest functional paths, as the plan's budget of about 1.1 ns for wire and
skew foretold. Hold is not repaired before the clock tree. Its worst ends are the SRAM data inputs,
at -0.461 ns against ideal clocks, which is the padding that the outline holds for them::

   u_hyp_table.u_sram/A_DIN[23] (RM_IHPSG13_1P_256x64_c2_bm_bist)    0.995    0.534   -0.461 (VIOLATED)

Global routing of the placed cells on Metal2 to Metal5 ended without overflow, at 17.9% of the
resources (Metal2 30%, Metal3 34%). The congestion map shows the densest region at the west mouth
of the report channel, where the report output meets the dwell store's pins. The report channel
holds the report output and the capture registers of the report buffer.

.. image:: place_03_layout.png

.. image:: place_03_congestion.png

The eight chains hold 781 or 782 flops each, and chain 4 ends with the 103 ring_clk flops behind the
lockup latch. Routing, the clock tree, hold repair and the whole sign-off run were not part of this
run.
