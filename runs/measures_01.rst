Power measures of release 2.1, one at a time
============================================

Each measure of the specification (Release 2.1: power recovery) was built on the one before and
taken through the whole flow to the routed, filled layout in a build of its own, then through the
own power check (typical corner, the streams of the full-load, tracking and idle runs) and the own
clock report. The RTL of runs A to D is that of the commits of each measure (26f3b11, bf4f77c,
88e89e3, 9676e63); E is dd4111c, and F is 6769ecc with the clock-tree settings of 043e1ad. The other
runs try the clock tree. Cell power in mW; clock figures in ns at slow, below the trunk / over timed
pairs, against 1.375 / 0.1375; setup is the flow's own slow-corner figure after the final stage.

==========  =============================================  =======  ========  =====  ================  ======
Run         Change                                         Full     Tracking  Idle   Clock             Setup
==========  =============================================  =======  ========  =====  ================  ======
signoff_12  release 2.0                                    67.38    23.86     1.96   1.224 / 0.111     +0.418
A           conditional accumulation                       52.01    23.32     2.60   1.370 / 0.158 F   +0.485
B           + clocks stopped without samples               52.16    23.82     2.93   1.468 / 0.118 F   +0.603
C           + period processor by step, coarse judge       47.80    20.03     2.77   1.360 / 0.104     +0.371
D           + A_REN only with A_MEN                        47.92    19.78     2.38   1.360 / 0.110     +0.538
E           + scheduler, period processor by slot          46.97    16.25     3.01   1.566 / 0.125 F   -0.052
E90         E, leaves up to 90 um, ungated-leaf buffers                       2.79   1.358 / 0.103     +0.326
F           E90, register file and SRAM read flags gated   44.20    15.00     2.16   1.189 / 0.134     +0.446
G           F, lane and lag gates below the unit gates                               1.672 / 0.117 F   +0.263
B48         E, tree of buf_4 and buf_8 only                                   2.21   1.406 / 0.242 F   +0.428
E90B48      E90, tree of buf_4 and buf_8 only                                 2.21   1.458 / 0.288 F   +0.234
R48         F, root tree built again of buf_4 and buf_8                              1.404 / 0.155 F   +0.513
F60         F, leaves up to 60 um                                             2.16   1.247 / 0.132     +0.481
F45         F, leaves up to 45 um                                             2.41   1.332 / 0.138 F   +0.366
==========  =============================================  =======  ========  =====  ================  ======

F marks a clock report over budget. Blank cells were not measured: those runs were judged on the
clock report and the idle workload alone, or stopped once the report failed.

The first four measures took 19.6 mW off full load and 4.1 mW off tracking. Conditional
accumulation alone left tracking at 44.8% of full load, as the plan's review foresaw, and the
period processor by step and by slot brought it back to 34.6%. The stopped clocks do not show in
the streams; on the whole run they are part of sign-off's drop from 50.14 mW.

Idle rose because every clock gate sits on the root of the tree, which runs while the engine is
off. Run E had 130 gates against release 2.0's 73, and 106 root buffers (37 of them sg13g2_buf_16,
2.4 mW in idle), 47 of which were chains to the 21 registers behind no gate. Gating the register
file's flags and pins and the SRAM wrappers' read flags (F) left only the two synchronizers free
and took the root to 48 buffers (1.65 mW in idle). Three ideas for the rest broke the clock budgets:

- G hung each lane's accumulator and result gates below the lane gate and the coarse lags below the
  operand stage's gate, so that idle units draw nothing from the root. The extra stage took the
  latest register from 1.573 to 1.884 ns and the part below the trunk to 1.672 ns.
- B48, E90B48 and R48 built the tree, or its root alone, of smaller buffers. Idle fell by about
  0.6 mW, but the slower edges spread the tree to 0.155 to 0.288 ns of timed skew.
- F60 and F45 changed the leaf span. At 60 um idle stayed at 2.16 mW, and at 45 um the gated trees
  grew without shrinking the root.

Idle therefore stays at 2.16 mW in F, against 1.96 mW in release 2.0: within 15% of full load, but
above release 2.0's figure, which is listed as open.

Not run here: the shift mode, fill timing and the hold corners of these layouts, which only the
release's sign-off run checks.
