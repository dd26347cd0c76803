Whole sign-off of the new clock tree: SIGNOFF PASS, every own check passes
=========================================================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit ``aaaa9f3``, with
``build/`` linked to an empty folder, at the pinned 8 layout threads. It is the layout of run cts_03,
with the ``clk`` pin at the middle of the west edge and the tree's routing rule on every level. It
took 17 min 19 s of wall time (106 min of CPU), and make ended with status 0. The sign-off command
passed every check with the die-area goal::

   PASS  drc          3 of 3 items passed, 992 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=1.8738e+06 ... power_mw=43.599 period_ns=7.142 setup_slack_ns=0.74213 hold_slack_ns=0.043928 ...
   SIGNOFF PASS pilotfish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote runs/signoff.csv: setup slack 0.652 to 0.742 ns, hold slack 0.034 to 0.044 ns,
power 44.54 to 43.60 mW, cell area 723,730 to 723,347 um2, wire length 2.431 to 2.427 m.

Timing
------

Worst slack of sign-off's timing, in ns:

=====  ==========  =======  =======  ========  =======  =============  ============
Mode   Corner      Setup    Hold     Recovery  Removal  Output setup   Output hold
=====  ==========  =======  =======  ========  =======  =============  ============
func   slow        +0.742   +0.239   +2.766    +1.015   +1.827         +0.405
func   typical     +1.899   +0.146   +4.360    +0.592   +2.341         +0.219
func   fast        +2.297   +0.072   +5.251    +0.372   +2.600         +0.120
shift  slow        +13.502  +0.151   +14.357   +1.114   +17.270        +0.406
shift  typical     +15.600  +0.090   +16.041   +0.646   +17.888        +0.219
shift  fast        +16.733  +0.044   +16.978   +0.408   +18.236        +0.120
=====  ==========  =======  =======  ========  =======  =============  ============

The worst setup end is still the ring read response (``u_reg_file.response[12]``). The worst hold end
in shift is the ``ring_rst_n`` input into the first stage of its synchronizer at the fast corner. Port
registers lie within 0.060 ns of their mean clock arrival (``clk``, slow, mean 1.500 ns), and the
clock slew at the registers is at most 54 ps (typical). The static IR drop is 0.074% on VDD and
0.055% on VSS, both worst at the ``clk`` root buffer.

Clock figures of the own reports, one corner a session:

========  ======  ========  ======  ======  ======
Clock     Corner  Earliest  Mean    Latest  Skew
========  ======  ========  ======  ======  ======
clk       slow    1.450     1.518   1.595   0.144
clk       fast    0.597     0.635   0.667   0.070
ring_clk  slow    1.622     1.657   1.699   0.076
ring_clk  fast    0.669     0.688   0.702   0.033
========  ======  ========  ======  ======  ======

In scan shift the worst hold slack between the domains is +0.221 ns (``ring_clk`` to ``clk``) and
+0.085 ns (``clk`` to ``ring_clk``) at the fast corner, and +0.603 and +0.304 ns at the slow corner.

Own checks
----------

::

   SCAN PASS: 8 chains, 7073 flops, lengths 884 to 885
   GATING PASS: build/flow/final.v: 99.63% of 7073 flip-flops behind 68 clock gates, 0 bad test enables
   XCHECK PASS
   IDLE CLOCK PASS   (idle and tracking runs, 0 gate enables, 0 gated edges, 0 operand changes)
   ISOLATION PASS: idle: 16 idle lanes and 16 idle lags, 5090 sample changes
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 56.392 mW at full load, idle 2.5%, tracking 35.1%
   CLOCKS PASS: utilization 58.76%, clk skew 0.144 ns insertion 1.595 ns, ring_clk skew 0.076 ns insertion 1.699 ns

The pending list is empty.

Power, three figures of one workload
------------------------------------

=======================================  ===========  =========  ========  ==========
Figure                                   Window (us)  Cells mW   SRAMs mW  Total mW
=======================================  ===========  =========  ========  ==========
own check, full load (streaming window)  371.5        56.39      3.27      59.66
own script on the whole dump             560.1        41.73      2.39      44.12
sign-off command, whole run              560.1        41.20      2.40      43.60
=======================================  ===========  =========  ========  ==========

The causes are those of run signoff_05: the own check averages the streaming window alone and
counts the standard cells apart, as the specification's ratios do, while sign-off averages the whole
run with 131.6 us of reset and configuration before the first sample and includes the SRAMs. On the
whole dump the own script comes within 0.52 mW (1.2%) of sign-off, the rest being the two
simulations. Tracking draws 19.77 mW and idle 1.41 mW of standard cells in their windows. The tree's
wider spacing and shorter root took 1.14 mW off the full-load cell power, mostly in the clock
network (13.14 against 14.28 mW).

Layout
------

.. image:: signoff_06_layout.png

The README's picture (doc/images/layout.png) is this one, scaled to 480 pixels with ImageMagick.

Not checked: metal density (the sign-off DRC runs without the density rules), the inside of the
kit's SRAMs (black boxes in LVS), and glitch power (no cell delays in the workload simulations).
