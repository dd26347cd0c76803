Timing plan at 6.25 ns
======================

Release 1.2's folded RTL was synthesized and laid out at 6.25 ns with the flow of release 1.2
unchanged (commit 8c04a03: constraints at 6.25 ns, no RTL change, no fill, no spares), in an export
of that commit with an empty build. ``scripts/timing_plan.tcl`` listed every endpoint within 0.4 ns
of failing at the slow corner after placement (ideal clocks, placement parasitics), after global
routing and repair (propagated clocks, global-route parasitics), and on the flow's extraction of the
routed layout, and ``scripts/timing_plan.py`` grouped them by the unit at each end and by cause::

    build/plan_place.csv: 260 endpoints, 1 failing
    from             to               cause                count   worst cells buffers  path um
    u_period_proc    u_period_proc    fan-out                  4  -0.014    11       5      721
    u_dwell_store    u_dwell_store    SRAM access             64  +0.294     1       0       95
    u_hyp_table      u_hyp_table      SRAM access             64  +0.294     1       0      104
    u_report_buf     u_report_buf     SRAM access             64  +0.297     1       0      471
    u_trig_table     u_trig_table     SRAM access             32  +0.321     1       0      101
    u_cand_list      u_cand_list      SRAM access             32  +0.323     1       0      104
    build/plan_groute.csv: 126 endpoints, 0 failing
    port m_axis_tready u_report_out     input port             126  +0.133    12       7      308
    build/plan_final.csv: 137 endpoints, 0 failing
    u_reg_file       u_reg_file       wire across the die      4  +0.042    14       3     1167
    port m_axis_tready u_report_out     input port             132  +0.066    13       9      336
    u_report_out     u_period_proc    wire across the die      1  +0.346    12       4      926

The worst endpoints of the expected groups at placement, read by ``report_checks`` in the same
database:

=============================================  ==========  ===========================
Group                                          Slack (ns)  Expected from 140 MHz
=============================================  ==========  ===========================
REPORT's set and clear terms (IRQ_STATUS)      +1.270      about -0.53
ring read response (``response``)              +0.426      about -0.12
lane accumulators                              +0.881      short of the fan-out
lag accumulators (coarse bank)                 +0.733      short of the fan-out
sample copies (``sample_in``)                  +1.525
period processor                               -0.014
=============================================  ==========  ===========================

The REPORT terms and the sample fan-out, which the 140 MHz figures made the hardest groups, met
6.25 ns with margin once placed anew: release 1.2's worst path came from the spare room of the ECO.
The groups that remained are the period processor's report word, the SRAM reads, ``m_axis_tready``
into the report output, and the ring read response; their fixes stand in Pilotfish-RTC
specification, Release 2.0.

Stage figures of the flow (setup and hold at slow and fast, ns)::

    cts: setup_slow 0.260, hold_slow 0.258, setup_fast 1.404, hold_fast 0.100
    groute: setup_slow 0.094, hold_slow 0.234, setup_fast 1.333, hold_fast 0.100
    final: setup_slow 0.035, hold_slow 0.233, setup_fast 1.328, hold_fast 0.068

Sign-off's slack and clocks on the same layout (``--only slack,clocks,electrical``) passed with
setup +0.079 ns and hold +0.030 ns. The own clock report, by the rules of release 2.0, gave::

    clk  6.250  7002  1.582 to 1.726  trunk 0.449  uncommon 1.276  skew 0.142  budget 0.138  FAIL: skew over budget

Synthesis gave 29,249 cells. Not run here: fill, spares, the own checks other than the clock report,
and sign-off's other checks.
