Sign-off of release 2.1
=======================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit
``69c0a91`` synthesized the release 2.1 RTL at 6.25 ns, laid it out with spares and fill, and signed
it off with ``signoff/pilotfish_160.toml``, whose locked limits now hold the goal ``power_mw`` at
most 45.0, with every own check side by side. It took 22 min 24 s at 8 threads (own checks and
sign-off 21 min 35 s, of which the kit's DRC 21.5 min).

::

   PASS  crossings    10 of 10 items passed, 91 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 233 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 336 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=29510 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
   SIGNOFF PASS pilotfish_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed::

   XCHECK PASS
   SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
   GATING PASS: build/synth/pilotfish.v: 99.85% of 6841 flip-flops behind 137 clock gates, 0 bad test enables
   IDLE CLOCK PASS
   CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
   DENSITY PASS
   FILL TIMING PASS
   PORT COMPARE PASS: 16 of 16 runs

=========================================  ======================  ======================
Figure                                     Release 2.0             Release 2.1
                                           (signoff_12)            (signoff_13)
=========================================  ======================  ======================
power of sign-off's workload run           50.14 mW                30.17 mW
  clock network / registers / logic /      12.95 / 29.32 / 5.23 /  7.84 / 16.31 / 3.92 /
  SRAMs                                    2.65 mW                 2.12 mW
own power: full load (cells)               67.38 mW                43.36 mW
own power: tracking, idle                  23.86 mW (35.4%),       14.62 mW (33.7%),
                                           1.96 mW (2.9%)          2.13 mW (4.9%)
synthesized cells                          29,255                  29,510
flip-flops, clock gates                    7,183, 73               6,841, 137
utilization, cells and macros / core       61.67%                  60.16%
setup, func slow / typical / fast          +0.450 / +1.139 /       +0.607 / +1.193 /
                                           +1.511                  +1.533
hold, func slow / typical / fast           +0.273 / +0.164 /       +0.225 / +0.128 /
                                           +0.083                  +0.067
setup, shift slow / typical / fast         +12.184 / +14.792 /     +13.967 / +15.849 /
                                           +16.308                 +16.913
hold, shift slow / typical / fast          +0.181 / +0.109 /       +0.155 / +0.098 /
                                           +0.044                  +0.049
flow extraction with fill, func            +0.418 / +0.298,        +0.602 / +0.310,
slow setup / hold, fast hold               +0.098                  +0.092
``clk`` insertion, below the trunk, timed  1.650 ns, 1.224 ns,     1.649 ns, 1.202 ns,
skew (slow, own)                           0.111 ns                0.105 ns
``clk`` at fast: earliest to latest        0.635 to 0.688 ns       0.624 to 0.689 ns
static IR drop, VDD / VSS                  0.052% / 0.051%         0.053% / 0.036%
coverage, lines / branches                 99.1% / 98.2%           99.1% / 97.8%
mutants, all / control                     27 of 30, 18 of 20      27 of 30, 19 of 20
scan chains                                7 x 898, 897            855 and 856
metal density Metal1 to Metal5, TopMetal1  45.2, 40.8, 38.1,       45.5, 41.4, 38.7,
                                           43.6, 51.2, 32.5%       43.8, 50.6, 32.5%
=========================================  ======================  ======================

The flow's extraction counts the metal fill, which sign-off's leaves out (``make fill-timing``)::

   TIMING func slow setup 0.602 from m_axis_tready to u_report_out.m_axis_tdata[4]$_DFFE_PN0P_/D
   TIMING func fast hold 0.092 from u_coarse_bank.cand_wdata[16]$_DFFE_PN0P_/Q to u_cand_list.u_sram/A_DIN[16]
   TIMING shift fast hold 0.049 from ring_rst_n to u_reset_ring.meta$_DFF_P_/D
   MEMORY func u_cand_list setup 0.771 macro clock 1.038 capture clock 1.589 at u_cand_list.rdata[13]$_DFF_PN0_/D, inputs setup 1.721 hold 0.310
   MEMORY func u_trig_table setup 0.793 macro clock 1.049 capture clock 1.609 at u_trig_table.rdata[23]$_DFF_PN0_/D, inputs setup 2.124 hold 0.589

Every memory clock leads its capture registers by 0.55 to 0.77 ns at slow (u_cand_list 0.551,
u_code_table 0.552, u_dwell_store 0.771, u_hyp_table 0.709, u_report_buf 0.715, u_trig_table
0.560), and the worst read path has +0.771 ns. Spares: 864 cells in 48 clusters, 2.63% of the
32,868 standard cells before them, worst register 193.7 um from its nearest cluster against the tile
bound of 196.7 um. Scan shift phase at fast: hold +0.116 ns from ``clk`` to ``ring_clk`` and +0.210 ns
back.

The goal of 45.0 mW is met by 14.8 mW: sign-off's workload figure fell by 40% from release 2.0's,
the clock network by 40%, the registers by 44%. Idle cell power is 2.13 mW against release 2.0's
1.96 mW, within its 15% of full load but above release 2.0's figure (run measures_01 gives the
cause and what was tried). Of the mutant draw, three survive and two were proved equivalent (see
the verification plan, Mutants that survive). Not checked: the inside of the kit's SRAMs, and
glitch power.

.. image:: signoff_13_layout.png
