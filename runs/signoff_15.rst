Sign-off of both grades, the derivative on the 3:2 outline
==========================================================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit ``8c31226``,
in a folder beside the project so that the lock check ran, laid out both configurations side by side
and then signed off each with its own checks, one at a time: the 16-lane grade ``pilotfish_160`` and
the 12-lane derivative ``pilotfish_l12`` on the 3:2 outline at 56%. It took 44 min 44 s at 8 threads
(own checks and sign-off 1,403 s and 1,219 s, most of each in the kit's DRC, 1,397 s and 1,215 s),
on a machine with nothing else running, and exited 0::

   pilotfish_160: SIGNOFF PASS pilotfish_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pilotfish_l12: SIGNOFF PASS pilotfish_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off of pilotfish_160 pilotfish_l12 took 2624 s

The lock check passed for both ("0 of 59 locked files are missing or changed"), with the derivative's
new limits file. With ``--record`` the record check writes and does not compare. The rows that it
wrote for the 16-lane grade equal those already in ``runs/signoff.csv``, so its recorded figures are
those of runs signoff_13 and signoff_14 exactly; the derivative's rows changed in seven figures
(cell, core and die area, hold slack, power, setup slack and wire length), and the file is committed
with them.

SHA-256 against the rebuild of release 3.0 (run rebuild30_01)::

   1580d37ec0f7781bb48f0b373dfcf56715c03115691c06498a16216ff2efc78f  build/synth/pilotfish.v       equal
   6512a05632832f472bf7447946cc6abbdcc76b3f40066efb6c3f2b7d12e1206b  build/l12/synth/pilotfish.v   equal
   22bf9cfbfb3da2f034e7d5121dfca8aac704c58111650cf34279cd3268a5878a  build/flow/final.def          equal
   0c50081a05bd87045d5632bbd13c197221e1497296186095b2bf14d7f3df225a  build/l12/flow/final.def      new outline

Both netlists and the 16-lane final DEF are those of release 3.0; the derivative's final DEF equals
the one laid out on main while the outline was chosen.

Own checks, both passing in full::

   pilotfish_160
   SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
   CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
   POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
   PORT COMPARE PASS: 16 of 16 runs
   pilotfish_l12
   SCAN PASS: 8 chains, 6085 flops, lengths 760 to 761
   GATING PASS: build/l12/synth/pilotfish.v: 99.84% of 6085 flip-flops behind 117 clock gates, 0 bad test enables
   CLOCKS PASS: utilization 60.51%, clk skew 0.091 ns insertion 1.494 ns uncommon 1.140 ns, ring_clk skew 0.016 ns insertion 1.432 ns uncommon 0.672 ns
   LATENCY PASS: 12 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 35.622 mW at full load, idle 4.9%, tracking 32.4%
   PORT COMPARE PASS: 16 of 16 runs
   restart_top: PASS, CAPABILITY 5046020c, 74432 clk edges, 9304 ring_clk edges, 257 output changes, 0 port mismatches, 8 s

Both also passed the reset, idle clocking, isolation, shift phase, density and fill timing checks.
Each port-comparison run had the derived time-out of 1,370 s; the long cases took 221 s
(``long_lanes8``), 338 s (``long_lanes16``) and 275 s (``long_lanes12``).

=========================================  ======================  ======================  ======================
Figure                                     pilotfish_l12           pilotfish_l12           pilotfish_160
                                           release 3.1             release 3.0             
                                                                   (signoff_14)            
=========================================  ======================  ======================  ======================
die                                        1,726,736 um2           1,771,566 um2           1,873,811 um2
                                           1,608.48 x 1,073.52     1,650.24 x 1,073.52
utilization, cells and macros / core       56.0% start, 60.51%     54.5% start, 59.37%     60.16%
                                           routed                  routed
power of sign-off's workload run           24.83 mW                25.23 mW                30.17 mW
  clock network / registers / logic /      6.68 / 13.30 / 3.13 /   7.09 / 13.30 / 3.12 /   7.84 / 16.31 / 3.92 /
  SRAMs                                    1.72 mW                 1.72 mW                 2.12 mW
own power: full load (cells)               35.62 mW                36.12 mW                43.36 mW
own power: tracking                        11.54 mW (32.4%)        11.78 mW (32.6%)        14.62 mW (33.7%)
own power: idle                            1.73 mW (4.9%)          1.97 mW (5.5%)          2.13 mW (4.9%)
setup, func slow / typical / fast          +0.524 / +1.147 /       +0.431 / +1.084 /       +0.607 / +1.193 /
                                           +1.508                  +1.466                  +1.533
hold, func slow / typical / fast           +0.217 / +0.130 /       +0.254 / +0.140 /       +0.225 / +0.128 /
                                           +0.063                  +0.076                  +0.067
setup, shift slow / typical / fast         +14.151 / +15.950 /     +13.884 / +15.766 /     +13.967 / +15.849 /
                                           +16.936                 +16.820                 +16.913
hold, shift slow / typical / fast          +0.158 / +0.097 /       +0.158 / +0.100 /       +0.155 / +0.098 /
                                           +0.049                  +0.051                  +0.049
fill timing: func slow setup / hold,       +0.472 / +0.263,        +0.314 / +0.290,        +0.602 / +0.310,
fast hold; shift fast hold                 +0.084; +0.044          +0.091; +0.045          +0.092; +0.049
``clk`` below the trunk, timed skew        1.140 ns, 0.091 ns      1.176 ns, 0.107 ns      1.202 ns, 0.105 ns
static IR drop, VDD / VSS                  0.065% / 0.038%         0.049% (worst rail)     0.053% / 0.036%
  at full load (times 1.54)                0.10% / 0.06%
metal density, Metal1 to Metal5 and        45.3, 41.5, 38.9, 44.7, 45.6, 42.0, 39.5, 45.0, 45.5 to 50.6, 32.5%
TopMetal1                                  51.6, 32.5%             51.7, 33.0%
spares: cells, share, worst register       864, 2.93%, 186.8 um    864, 2.92%, 188.4 um    864, 2.63%, 193.7 um
  (tile bound)                             (188.8 um)              (191.4 um)              (196.7 um)
coverage lines / branches                  99.1% / 97.8%           99.1% / 97.8%           99.1% / 97.8%
mutants, all / control                     27 of 30, 19 of 20      27 of 30, 19 of 20      27 of 30, 19 of 20
=========================================  ======================  ======================  ======================

Hold margins below release 3.0's, with their cause:

- func fast +0.063 ns (release 3.0 +0.076): the write data of the candidate list, from
  ``u_coarse_bank.cand_wdata[23]`` through two gates into ``u_cand_list.u_sram/A_DIN[23]``. The
  memory's hold time at the fast corner is 0.332 ns, and the launching flop sits behind the coarse
  bank's clock gate, 0.167 ns later in the tree than the memory's clock pin, so the path's 0.253 ns
  leaves 0.063 ns after the 0.05 ns of uncertainty and 0.026 ns of reconvergence credit. Release
  3.0's worst was a path of the same kind, into ``u_hyp_table.u_sram/A_DIN[30]`` from a register
  behind the scheduler's clock gate (+0.076 ns); the new placement changed which memory input is
  closest. The flow's own timing with fill read +0.084 ns on the same path.
- shift fast +0.049 ns (release 3.0 +0.051) and +0.044 ns with fill (+0.045): the input
  ``ring_rst_n`` into the ring reset synchronizer ``u_reset_ring.meta``, whose port budget is fixed;
  the ring clock's tree on the new placement reaches the synchronizer 2 ps earlier.

Both are met at every corner and in both modes, and the flow's hold target (0.1 ns) was not changed.
The static IR drop rose from 0.049% to 0.065% at the workload's power; its worst point is the clock
root buffer by the west edge (10.8, 537.3 um), where the rails are fed from one side by the first
strap, as before, and not in the crossroad whose stacks were left out. The ratio of full-load to
workload cell power is 35.62 / (24.83 - 1.72) = 1.54.

.. image:: signoff_15_l12_layout.png
   :width: 48%
.. image:: signoff_15_l12_spares.png
   :width: 48%

The derivative's routed layout and its spare map (``make pictures-spares``): one cluster of the whole
mix in each tile of 8 by 6, the worst register, ``u_period_proc.cycle[1]``, 186.8 um from its
nearest cluster. The 16-lane grade's pictures are those of run signoff_14, since its layout is the
same file.

Not run here: the kit's density rules, which judge a whole chip (the own density check passed), and
the inside of the kit's SRAMs.
