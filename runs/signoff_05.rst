Whole sign-off from an empty build: SIGNOFF PASS
================================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit ``cfd9829``, with
``build/`` linked to an empty folder, at the pinned 8 layout threads. It synthesized the RTL, built
the layout to GDS, and then ran the sign-off command and the ten own checks side by side. It took
16 min 33 s of wall time (98 min of CPU), of which 40 s for synthesis and layout. The sign-off
command passed every check with the die-area goal::

   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=1.8738e+06 ... power_mw=44.543 period_ns=7.142 setup_slack_ns=0.65176 hold_slack_ns=0.033962 ...
   SIGNOFF PASS pilotfish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote runs/signoff.csv with the same figures as before, so the file did not change.
The make target exits with status 2, because the own clock-report check fails on the ``clk``
insertion delay, which stands in signoff/pending (run cts_02).

A first run of the same chain on a work tree of commit ``2bb5d0b`` with the new make target
(signoff_04, 15 min 42 s) gave the same layout and the same figures, byte for byte in the DEF.

Timing
------

Worst slack of sign-off's timing, in ns, for every mode and corner:

=====  ==========  =======  =======  ========  =======  =============  ============
Mode   Corner      Setup    Hold     Recovery  Removal  Output setup   Output hold
=====  ==========  =======  =======  ========  =======  =============  ============
func   slow        +0.652   +0.204   +2.883    +1.260   +1.539         +0.488
func   typical     +1.904   +0.123   +4.453    +0.735   +2.139         +0.278
func   fast        +2.293   +0.070   +5.353    +0.459   +2.482         +0.167
shift  slow        +13.183  +0.125   +14.244   +0.959   +17.211        +0.488
shift  typical     +15.421  +0.080   +15.996   +0.557   +17.856        +0.278
shift  fast        +16.586  +0.034   +16.993   +0.343   +18.221        +0.167
=====  ==========  =======  =======  ========  =======  =============  ============

The worst setup end is the ring read response (``u_reg_file.response[11]``), and the worst hold end
in shift is the ``ring_rst_n`` input into the first stage of its synchronizer at the fast corner
(+0.034 ns), against the tester's input budget. Port registers lie within 0.049 ns of their mean clock
arrival (``clk``, slow), and the clock slew at the registers is at most 56 ps (typical).

Clock figures of the own reports, one corner a session:

========  ======  ========  ======  ======  ======
Clock     Corner  Earliest  Mean    Latest  Skew
========  ======  ========  ======  ======  ======
clk       slow    1.520     1.577   1.656   0.136
clk       fast    0.627     0.662   0.698   0.070
ring_clk  slow    1.609     1.626   1.643   0.033
ring_clk  fast    0.663     0.669   0.675   0.012
========  ======  ========  ======  ======  ======

Own checks
----------

::

   SCAN PASS: 8 chains, 7073 flops, lengths 884 to 885
   GATING PASS: build/flow/final.v: 99.63% of 7073 flip-flops behind 68 clock gates, 0 bad test enables
   XCHECK PASS
   IDLE CLOCK PASS   (idle: 13121 idle cycles, 0 gate enables, 0 gated edges, 0 operand changes)
   IDLE CLOCK PASS   (tracking: 12 idle and 4 busy lanes, 88618 idle cycles, 0, 0, 0)
   ISOLATION PASS: idle: 16 idle lanes and 16 idle lags, 5090 sample changes
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 57.530 mW at full load, idle 3.0%, tracking 35.0%
   CLOCKS FAIL: utilization 58.78%, clk skew 0.136 ns insertion 1.656 ns, ring_clk skew 0.033 ns insertion 1.643 ns

The clock report now runs in the layout tool and reads 1.656 ns where OpenROAD read 1.657 ns on the
same layout. The scan-shift phase report gives a worst hold slack between the domains of +0.171 ns
(``ring_clk`` to ``clk``) and +0.109 ns (``clk`` to ``ring_clk``) at the fast corner.

Power, three figures of one workload
------------------------------------

The own power check and the sign-off command's power check read the same routed netlist with the
typical Liberty and the extracted parasitics, and both annotate every pin. They differ in the
window and in what they count:

=======================================  ===========  =========  ========  ==========
Figure                                   Window (us)  Cells mW   SRAMs mW  Total mW
=======================================  ===========  =========  ========  ==========
own check, full load (streaming window)  371.5        57.53      3.27      60.80
own script on the whole dump             560.1        42.67      2.39      45.07
sign-off command, whole run              560.1        42.15      2.40      44.54
=======================================  ===========  =========  ========  ==========

The own check cuts the dump to the streaming window, from the first rise of ``s_axis_tvalid`` to its
last fall, and the specification's ratios are of standard-cell power, so the SRAMs stand apart.
Sign-off averages the whole run, with 131.6 us of reset, table loading and configuration through the
ring before the first sample and the drain of the reports after the last, and includes the SRAMs.
The same power script run on the whole dump, without the window, comes within 0.53 mW (1.2%) of
sign-off's figure. The rest lies in the two simulations, since sign-off simulates the workload
again in its own simulator. Neither figure is wrong, and the specification's targets are judged on
the first.

Layout
------

.. image:: signoff_05_layout.png

The picture equals that of route_01 byte for byte, since the layout has not changed.

Not checked: metal density (the sign-off DRC runs without the density rules), the inside of the
kit's SRAMs (black boxes in LVS), and glitch power (no cell delays in the workload simulations).
