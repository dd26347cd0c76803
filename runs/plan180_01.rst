Timing plan at 5.555 ns
=======================

Release 4.0's 16-lane RTL was synthesized and placed at 5.555 ns with the 180 MHz constraints (scan
flops, clock gates, 5% on-chip variation, 0.1667 ns setup uncertainty), in an export of commit 041a1d9
with the new constraints. Before the tree the clocks are ideal, so the constraints give the
registers, each memory clock pin and each clock gate's clock pin the early and late arrivals of
release 4.0's routed 16-lane layout (``constraints/planned_tree.tcl``, ``make planned-tree``), whose
tree gives release 2.1's clock figures. ``scripts/timing_plan.tcl`` listed every endpoint within
0.4 ns of failing at the slow corner on placement parasitics, and ``scripts/timing_plan.py`` grouped
them. The first attempt set the latencies on the gates' clock pins only, and OpenSTA then gave every
register behind a gate its gate's arrival, which made each memory read look 0.5 ns short. The gates'
outputs now carry the registers' mean arrival.

Release 4.0's RTL, placed::

    plan180_place.csv: 355 endpoints, 3 failing
    from             to               cause                count   worst cells buffers  path um
    u_coarse_bank    u_cand_list      SRAM access              2  -0.279    10       6     1359
    u_period_proc    u_period_proc    wire across the die      4  -0.072    15       5     1564
    u_trig_table     u_trig_table     SRAM access             32  +0.035     1       0      280
    u_cand_list      u_cand_list      SRAM access             32  +0.047     1       0       89
    u_hyp_table      u_hyp_table      SRAM access             64  +0.157     1       0       94
    port m_axis_tready u_report_out   input port              67  +0.199     7       3      119

The 180 MHz RTL (one clock gate over the output bank) placed, then with slew and load repair at the
end of placement, then with registered step flags in the period processor::

    plan180_rtl50_place.csv: 281 endpoints, 2 failing
    u_period_proc    u_period_proc    wire across the die      4  -0.370    17       8     1603
    port m_axis_tready u_report_out   input port               1  +0.225     2       0      282
    with repair_design after placement
    u_period_proc    u_period_proc    wire across the die      3  -0.292    17       8     1598
    with the step flags registered (commit d944740)
    plan50_place.csv: 306 endpoints, 13 failing
    port rst_n       u_dwell_store    input port              16  -0.088    46      45     1892
    u_trig_table     u_trig_table     SRAM access             32  +0.035     1       0      111
    u_cand_list      u_cand_list      SRAM access             32  +0.047     1       0      290
    port m_axis_tready u_report_out   input port               1  +0.189     2       0      381
    u_period_proc    u_period_proc    wire across the die      2  +0.295    12       4     1542

Placed timing at the slow corner is -0.088 ns, within 5% of the period (0.28 ns). The 13 failing
endpoints are reset pins behind ``rst_n`` through the scan reset bypass, which the flow's constraints
time with ``test_mode`` free; sign-off's functional mode holds ``test_mode`` low, where the path ends
at the reset synchronizer.

Groups, causes and fixes:

==================================  =====================================  =====================================
Group                               Cause                                  Fix
==================================  =====================================  =====================================
lane loads of the period processor  step decode from ``cycle`` and         step 0 and 1 flags registered from
(``res_*``)                         ``slot_on`` fanning out to 64          the sequencer's next state (RTL):
                                    registers across 1,600 um              -0.370 to +0.295 ns
``m_axis_tready``                   67 enables of the output and skid      one clock gate over the output bank
                                    registers                              (RTL): 1 endpoint, +0.189 ns
memory reads                        access 5.31 to 5.48 ns with derate     planned leads before the tree,
                                                                           per-macro lead bounds (tree)
``u_cand_list`` read enable         undriven 1,359 um wire at placement    slew and load repair after placement
                                    (nor2_1 into 94 fF)                    (flow); gone from the list
``rst_n`` through the bypass        flow constraints leave ``test_mode``   none: not a functional path
                                    free
==================================  =====================================  =====================================

Synthesis of the 180 MHz RTL gave 29,668 cells, 6,843 of them registers, all of them scan flops
after the swap, in eight chains of 855 to 856 (run signoff180_01).

Not run here: the tree, routing and sign-off of release 4.0's RTL at 5.555 ns.
