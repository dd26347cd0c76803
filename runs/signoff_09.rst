Sign-off of release 1.2
=======================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit
``4c3f211`` built release 1.0 to its GDS, ran the release 1.1 ECO on it, applied the patches of
``eco/respin`` to a copy of the release 1.1 sources, synthesized it, planned the fix, ran the
metal-only stages on the routed and filled release 1.1 database, and signed off the respin's layout
with ``signoff/pilotfish_respin.toml`` and every own check side by side. It took 24 min 33 s (own
checks and sign-off 21 min 27 s, of which the kit's DRC 21 min on the denser fill).

::

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       8 of 8 items passed, 249 s
   PASS  rtl          6 of 6 items passed, 262 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pilotfish-respin: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen comparison starts from the final DEF of release 1.1, with its filler cells and fill, and
keeps ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and ``base_layers``, with
TopVia1 and TopMetal1 as the layers left alone. It needed no exception. Every own check passed::

   XCHECK PASS
   SCAN PASS: 8 chains, 7105 flops, lengths 888 to 889
   GATING PASS: build/respin/final.v: 98.31% of 7201 flip-flops behind 68 clock gates, 0 bad test enables
   IDLE CLOCK PASS
   CLOCKS PASS: utilization 59.93%, clk skew 0.146 ns insertion 1.622 ns, ring_clk skew 0.083 ns insertion 1.715 ns
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 56.834 mW at full load, idle 2.5%, tracking 35.1%
   DENSITY PASS

=======================================  ==================  ==================
Figure                                   Release 1.1         Release 1.2
                                         (signoff_07)        (signoff_09)
=======================================  ==================  ==================
synthesized cells                        29,229              29,237
placed cells (sign-off's count)          36,764              36,764
cells added, removed, moved, resized     (start)             0, 0, 0, 0
nets rerouted                            (start)             16 (bound 50)
utilization, cells and macros / core     59.93%              59.93%
setup, func slow / typical / fast        +0.353 / +1.900 /   +0.340 / +1.900 /
                                         +2.298              +2.298
hold, func slow / typical / fast         +0.235 / +0.148 /   +0.235 / +0.148 /
                                         +0.073              +0.073
setup, shift slow / typical / fast       +13.362 / +15.525   +13.367 / +15.525
                                         / +16.689           / +16.689
hold, shift slow / typical / fast        +0.150 / +0.088 /   +0.150 / +0.088 /
                                         +0.043              +0.043
``clk`` insertion, skew (slow, own)      1.610, 0.147 ns     1.622, 0.146 ns
``clk`` at fast: earliest to latest      0.603 to 0.672 ns   0.607 to 0.677 ns
static IR drop, VDD / VSS                0.074% / 0.052%     0.074% / 0.052%
power of sign-off's workload run         43.63 mW            43.63 mW
own power: full, tracking, idle          56.64 mW, 35.1%,    56.83 mW, 35.1%,
                                         2.5%                2.5%
coverage, lines / branches               99.1% / 98.1%       99.1% / 98.1%
mutants, all / control                   27 of 30, 17 of 20  27 of 30, 17 of 20
scan chains                              889, 7 x 888        889, 7 x 888
=======================================  ==================  ==================

The worst setup path of functional mode at the slow corner is the one of release 1.1, from
``u_period_proc.report_commit`` into ``u_reg_file.irq_status[1]`` through the decode side of the
REPORT logic, 13 ps slower (+0.340 against +0.353 ns). The fix does not lie on it. The router moved
the wires of eleven nets beside the new ones, among them the output of ``eco_g814`` on this path,
whose load rose from 18.74 to 19.47 fF: that stage became 6.7 ps slower and the slower slew added
4.4 ps at ``eco_g787`` and a few picoseconds further on. The own power
figures rise by 0.19 mW because the flow's extraction, which the power check reads, counts the denser
fill; sign-off's, which leaves fill out, gives the same 43.63 mW.

The flow's own extraction, which counts the fill (own check ``respin-timing``), at every corner::

   TIMING func slow setup 0.245 from u_period_proc.report_commit$_DFF_PN0_/Q to u_reg_file.irq_status[1]$_DFF_PN0_/D
   TIMING func slow hold 0.267 from u_coarse_bank.cand_wdata[4]$_DFFE_PN0P_/Q to u_cand_list.u_sram/A_DIN[4]
   THROUGH func slow setup eco_g8/A 2.359
   THROUGH func slow hold eco_g8/A 2.217
   TIMING func typical setup 1.908 ...   hold 0.167
   TIMING func fast setup 2.303 ...      hold 0.083
   TIMING shift slow setup 13.315 ...    hold 0.145
   TIMING shift typical setup 15.519 ... hold 0.089
   TIMING shift fast setup 16.712 ...    hold 0.061

The changed path, through ``eco_g8/A``, has 2.359 ns of setup slack at slow on the flow's
extraction (2.73 ns in release 1.1; the plan estimated about 2.6 ns) and 0.767 ns of hold at fast.

Density, by ``scripts/density.py`` on the GDS (own check ``make density``)::

   Metal1     outline                           45.4%    35%    60%  M1.j/M1.k    pass
   Metal2     outline                           41.2%    35%    60%  M2.j/M2.k    pass
   Metal2     lowest window at 400,319          38.2%    25%      -  M2Fil.h      pass
   Metal3     outline                           38.4%    35%    60%  M3.j/M3.k    pass
   Metal3     lowest window at 400,0            35.1%    25%      -  M3Fil.h      pass
   Metal4     outline                           43.5%    35%    60%  M4.j/M4.k    pass
   Metal4     lowest window at 400,319          37.9%    25%      -  M4Fil.h      pass
   Metal5     outline                           50.2%    35%    60%  M5.j/M5.k    pass
   TopMetal1  outline                           32.9%    25%    70%  TM1.c/TM1.d  pass

Masks, by ``make respin-xor`` on the same build (``scripts/gds_xor.py``, the release 1.1 GDS against
the release 1.2 GDS, flattened, 2.5 minutes); the 26 layers not shown, the base layers, Metal1's
drawing and pins, TopVia1 and TopMetal1 among them, gave an empty XOR::

   layer                      number        xor um2  changed
   Metal1.filler                8/22      84925.719      yes
   Metal2.drawing               10/0         61.818      yes
   Metal2.filler               10/22     327785.202      yes
   Via1.drawing                 19/0          0.152      yes
   Via2.drawing                 29/0          2.673      yes
   Metal3.drawing               30/0        110.041      yes
   Metal3.filler               30/22     228260.074      yes
   Via3.drawing                 49/0          1.985      yes
   Metal4.drawing               50/0         73.603      yes
   Metal4.filler               50/22     305919.426      yes
   Via4.drawing                 66/0          1.119      yes
   Metal5.drawing               67/0         64.454      yes
   Metal5.filler               67/22     406624.920      yes
   XOR DONE: 13 of 39 layers changed

The layout picture of the release 1.2 database is ``runs/signoff_09_layout.png``.

Not checked: the inside of the kit's SRAMs, glitch power, and the fill's effect on timing by
sign-off's extraction, which leaves it out.
