Sign-off of release 1.1
=======================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit
``c7bce6a`` built release 1.0 to its GDS, applied the patches of ``eco/patches`` to a copy of the
sources, synthesized it, ran the ECO stages on the routed release-1.0 database, and signed off the
ECO layout with ``signoff/pilotfish_eco.toml`` and every own check side by side. It took 19 min 19 s
(own checks and sign-off 17 min 53 s, of which the kit's DRC 17 min). The same stages on the working
build earlier gave the same figures, and the commit of the release adds no input of any stage.

::

   PASS  frozen       6 of 6 items passed, 160 s
           note: placement: frozen.except allows 748 changes
           note: clock_tree: frozen.except allows 133 changes
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 178 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1068 s
   SIGNOFF PASS pilotfish-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed but the density check, which stands in the pending list with its figures
(Metal2 to Metal4 under the kit's global minimum of 35% over the outline)::

   SCAN PASS: 8 chains, 7105 flops, lengths 888 to 889
   GATING PASS: build/eco/final.v: 98.31% of 7201 flip-flops behind 68 clock gates, 0 bad test enables
   IDLE CLOCK PASS
   CLOCKS PASS: utilization 59.93%, clk skew 0.147 ns insertion 1.610 ns, ring_clk skew 0.083 ns insertion 1.712 ns
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 56.638 mW at full load, idle 2.5%, tracking 35.1%
   DENSITY FAIL

The 96 spare flops on no clock count among the 7,201 flops of the gating check. ``make signoff``
ends with status 2 because of the density check.

=======================================  ==================  ==================
Figure                                   Release 1.0         Release 1.1
                                         (signoff_06)        (signoff_07)
=======================================  ==================  ==================
synthesized cells                        28,963              29,229
placed cells (sign-off's count)          35,168              36,764
cell area                                723,347 um2         744,980 um2
cells added, removed, moved, resized     (start)             2,344, 748, 0, 0
nets rerouted                            (start)             4,123
utilization, cells and macros / core     58.76%              59.93%
setup, func slow / typical / fast        +0.742 / +1.899 /   +0.353 / +1.900 /
                                         +2.297              +2.298
hold, func slow / typical / fast         +0.239 / +0.146 /   +0.235 / +0.148 /
                                         +0.072              +0.073
setup, shift slow / typical / fast       +13.502 / +15.600   +13.362 / +15.525
                                         / +16.733           / +16.689
hold, shift slow / typical / fast        +0.151 / +0.090 /   +0.150 / +0.088 /
                                         +0.044              +0.043
``clk`` insertion, skew (slow, own)      1.595, 0.144 ns     1.610, 0.147 ns
``clk`` at fast: earliest to latest      0.603 to 0.667 ns   0.603 to 0.672 ns
static IR drop, VDD / VSS                0.074% / 0.055%     0.074% / 0.052%
power of sign-off's workload run         43.60 mW            43.63 mW
own power: full, tracking, idle          56.39 mW, 35.1%,    56.64 mW, 35.1%,
                                         2.5%                2.5%
coverage, lines / branches               99.0% / 98.2%       99.1% / 98.1%
mutants, all / control                   27 of 30, 17 of 20  27 of 30, 17 of 20
scan chains                              885, 7 x 884        889, 7 x 888
=======================================  ==================  ==================

The setup slack of functional mode at the slow corner fell from 0.742 to 0.353 ns on the new paths
into IRQ_STATUS.REPORT and the read response, which reach across the die to the ring frame, the
registers and the memories' read data. The goals of the ECO (cells moved at most 0, cells added at
most 2,600, nets rerouted at most 4,500) passed.

Fill. The layout carries metal fill on Metal1 to Metal5 and TopMetal1 (Pilotfish-RTC floorplan, Metal
fill). ``make eco-nofill`` made the same final stage without fill and ran sign-off's ``slack`` on it
with its own ``--out``: every setup and hold figure of both modes and all three corners was the same
to the picosecond as with fill, so sign-off's extraction does not count the floating fill. The
flow's own extraction counts it: with fill, ``clk`` insertion 1.610 ns and setup +0.281 ns at the
slow corner, without fill 1.602 ns and +0.357 ns. The figures of this record are sign-off's, with
fill in the layout.

Density, by ``scripts/density.py`` on the GDS (own check ``make density``)::

   Metal1     outline                           43.6%    35%    60%  M1.j/M1.k    pass
   Metal2     outline                           28.6%    35%    60%  M2.j/M2.k    FAIL
   Metal2     lowest window at 400,0            25.0%    25%      -  M2Fil.h      pass
   Metal3     outline                           30.6%    35%    60%  M3.j/M3.k    FAIL
   Metal4     outline                           32.9%    35%    60%  M4.j/M4.k    FAIL
   Metal5     outline                           37.3%    35%    60%  M5.j/M5.k    pass
   TopMetal1  outline                           32.9%    25%    70%  TM1.c/TM1.d  pass

Spares, from the spare stage::

   SPARES clusters 48, pitch 208.14 x 185.22 um (8 x 6 tiles)
   SPARES cells 864 in 35340 standard cells before (2.44%), 18 a cluster
   SPARES utilization 58.95% before, 59.64% after (cells and macros over the core)
   SPARES worst register distance 195.4 um (Manhattan, to the centre of the nearest cluster)

Not checked: the inside of the kit's SRAMs, glitch power, and the fill's effect on timing by
sign-off's extraction, which leaves it out.
