Sign-off of release 2.0
=======================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit
``301689f`` synthesized the release 2.0 RTL at 6.25 ns, laid it out with spares and fill, and signed
it off with ``signoff/pilotfish_160.toml`` and every own check side by side. It took 19 min 17 s at
8 threads (own checks and sign-off 18 min 33 s, of which the kit's DRC 18.5 min).

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          13 of 13 items passed, 399 s
   PASS  drc          3 of 3 items passed, 1109 s
   figures: ... synth_cells=29255 ... power_mw=50.143 period_ns=6.25 setup_slack_ns=0.44961 hold_slack_ns=0.044368
   SIGNOFF PASS pilotfish_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed::

   XCHECK PASS
   SCAN PASS: 8 chains, 7183 flops, lengths 897 to 898
   GATING PASS: build/flow/final.v: 98.31% of 7279 flip-flops behind 73 clock gates, 0 bad test enables
   IDLE CLOCK PASS
   CLOCKS PASS: utilization 61.67%, clk skew 0.111 ns insertion 1.650 ns uncommon 1.224 ns, ring_clk skew 0.051 ns insertion 1.722 ns uncommon 0.706 ns
   ISOLATION PASS: tracking: 12 idle lanes and 16 idle lags, 49383 sample changes
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 67.384 mW at full load, idle 2.9%, tracking 35.4%
   DENSITY PASS
   FILL TIMING PASS
   PORT COMPARE PASS: 14 of 14 runs

=========================================  ======================  ======================
Figure                                     Release 1.2             Release 2.0
                                           (signoff_09, 7.142 ns)  (signoff_12, 6.25 ns)
=========================================  ======================  ======================
synthesized cells                          29,237                  29,255
utilization, cells and macros / core       59.93%                  61.67%
setup, func slow / typical / fast          +0.340 / +1.900 /       +0.450 / +1.139 /
                                           +2.298                  +1.511
hold, func slow / typical / fast           +0.235 / +0.148 /       +0.273 / +0.164 /
                                           +0.073                  +0.083
setup, shift slow / typical / fast         +13.367 / +15.525 /     +12.184 / +14.792 /
                                           +16.689                 +16.308
hold, shift slow / typical / fast          +0.150 / +0.088 /       +0.181 / +0.109 /
                                           +0.043                  +0.044
flow extraction with fill, func slow       +0.245 / +0.267         +0.418 / +0.298
setup / hold
``clk`` insertion, below the trunk, timed  1.622 ns, 1.189 ns,     1.650 ns, 1.224 ns,
skew (slow, own; 2.0 rules)                0.146 ns                0.111 ns
``clk`` at fast: earliest to latest        0.607 to 0.677 ns       0.635 to 0.688 ns
static IR drop, VDD / VSS                  0.074% / 0.052%         0.052% / 0.051%
power of sign-off's workload run           43.63 mW                50.14 mW
own power: full, tracking, idle            56.83 mW, 35.1%, 2.5%   67.38 mW, 35.4%, 2.9%
coverage, lines / branches                 99.1% / 98.1%           99.1% / 98.2%
mutants, all / control                     27 of 30, 17 of 20      27 of 30, 18 of 20
scan chains                                889, 7 x 888            7 x 898, 897
metal density Metal1 to Metal5, TopMetal1  45.4, 41.2, 38.4,       45.2, 40.8, 38.1,
                                           43.5, 50.2, 32.9%       43.6, 51.2, 32.5%
=========================================  ======================  ======================

The flow's extraction counts the metal fill, which sign-off's leaves out (``make fill-timing``)::

   TIMING func slow setup 0.418 from u_reg_file.state[0]$_DFFE_PN0P_/Q to u_reg_file.read_hold[3]$_DFFE_PN0P_/D
   TIMING func fast hold 0.098 from u_code_gen.table_wdata[13]$_DFFE_PN0P_/Q to u_code_table.u_sram/A_DIN[13]
   TIMING shift fast hold 0.048 from ring_rst_n to u_reset_ring.meta$_DFF_P_/D
   MEMORY func u_trig_table setup 0.790 macro clock 1.011 capture clock 1.562 at u_trig_table.rdata[1]$_DFF_PN0_/D, inputs setup 2.091 hold 0.617
   MEMORY func u_report_buf setup 0.890 macro clock 0.877 capture clock 1.586 at u_report_buf.rdata[0]$_DFF_PN0_/D, inputs setup 2.024 hold 0.395

Every memory clock leads its capture registers by 0.55 to 0.76 ns at slow (u_code_table 0.555,
u_trig_table 0.551, u_cand_list 0.745, u_dwell_store 0.763, u_hyp_table 0.717, u_report_buf
0.709), and the worst read path has +0.790 ns. Spares: 864 cells in 48 clusters, 2.64% of the
32,711 standard cells before them and 2.20% of the 39,330 placed cells, worst register 196.2 um from
its nearest cluster against the tile bound of 196.7 um. Scan shift phase at fast: hold +0.088 ns
from ``clk`` to ``ring_clk`` and +0.199 ns back.

The sign-off command's power figure averages its whole workload run, 50.14 mW with the SRAMs; the
own figure is the standard cells in the streaming window of the full-load run at 160 MHz. Not
checked: the inside of the kit's SRAMs, and glitch power.

.. image:: signoff_12_layout.png
