Sign-off of both grades from one checkout
=========================================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit ``5f7e3f6``
laid out both configurations side by side and then signed off each with its own checks, one at a
time: the 16-lane grade ``pilotfish_160`` (release 2.1's RTL) and the 12-lane derivative
``pilotfish_l12``. It took 77 min 9 s at 8 threads: own checks and sign-off 42 min 12 s for the
16-lane grade and 34 min 49 s for the derivative, most of each in the kit's DRC (2,524 s and
2,083 s). The make target exited 0::

   pilotfish_160: SIGNOFF PASS pilotfish_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   pilotfish_l12: SIGNOFF PASS pilotfish_l12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   sign-off of pilotfish_160 pilotfish_l12 took 4629 s

The clone lay outside the project's folder, so the lock check had nothing to compare there; run on
main with ``--only lock``, it passed for both configurations ("0 of 59 locked files are missing or
changed", the derivative's 26 case files included). With ``--record`` the record check writes and
does not compare; every figure that it wrote equalled the rows already in ``runs/signoff.csv``, so the
file is unchanged. The 16-lane grade's recorded figures are therefore those of run signoff_13 exactly.

Own checks, both passing in full::

   pilotfish_160
   SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
   GATING PASS: build/synth/pilotfish.v: 99.85% of 6841 flip-flops behind 137 clock gates, 0 bad test enables
   CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
   POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
   PORT COMPARE PASS: 16 of 16 runs
   pilotfish_l12
   SCAN PASS: 8 chains, 6085 flops, lengths 760 to 761
   GATING PASS: build/l12/synth/pilotfish.v: 99.84% of 6085 flip-flops behind 117 clock gates, 0 bad test enables
   CLOCKS PASS: utilization 59.37%, clk skew 0.107 ns insertion 1.609 ns uncommon 1.176 ns, ring_clk skew 0.015 ns insertion 1.616 ns uncommon 0.675 ns
   LATENCY PASS: 12 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 36.116 mW at full load, idle 5.5%, tracking 32.6%
   PORT COMPARE PASS: 16 of 16 runs
   restart_top: PASS, CAPABILITY 5046020c, 74432 clk edges, 9304 ring_clk edges, 257 output changes, 0 port mismatches, 17 s

Both also passed the reset, idle clocking, isolation, latency, shift phase, density and fill timing
checks. The long port-comparison cases took 569 s (``long_lanes8``), 724 s (``long_lanes16``) and
559 s (``long_lanes12``) beside sign-off, against the 900 s time-out.

=========================================  ======================  ======================
Figure                                     pilotfish_160           pilotfish_l12
=========================================  ======================  ======================
power of sign-off's workload run           30.17 mW                25.23 mW
  clock network / registers / logic /      7.84 / 16.31 / 3.92 /   7.09 / 13.30 / 3.12 /
  SRAMs                                    2.12 mW                 1.72 mW
own power: full load (cells)               43.36 mW                36.12 mW
own power: tracking, idle                  14.62 mW (33.7%),       11.78 mW (32.6%),
                                           2.13 mW (4.9%)          1.97 mW (5.5%)
synthesized cells, flops, clock gates      29,510, 6,841, 137      26,519, 6,085, 117
die                                        1,873,811 um2           1,771,566 um2
utilization, cells and macros / core       60.16%                  59.37%
setup, func slow / typical / fast          +0.607 / +1.194 /       +0.431 / +1.084 /
                                           +1.533                  +1.466
hold, func slow / typical / fast           +0.225 / +0.128 /       +0.254 / +0.140 /
                                           +0.067                  +0.076
setup, shift slow / typical / fast         +13.967 / +15.849 /     +13.884 / +15.766 /
                                           +16.913                 +16.820
hold, shift slow / typical / fast          +0.155 / +0.098 /       +0.158 / +0.100 /
                                           +0.049                  +0.051
fill timing: func slow setup / hold,       +0.602 / +0.310,        +0.314 / +0.290,
fast hold; shift fast hold                 +0.092; +0.049          +0.091; +0.045
``clk`` below the trunk, timed skew        1.202 ns, 0.105 ns      1.176 ns, 0.107 ns
static IR drop, worst rail                 0.053%                  0.049%
spares: cells, share, worst register       864, 2.63%, 193.7 um    864, 2.92%, 188.4 um
  (tile bound)                             (196.7 um)              (191.4 um)
coverage lines / branches                  99.1% / 97.8%           99.1% / 97.8%
mutants, all / control                     27 of 30, 19 of 20      27 of 30, 19 of 20
=========================================  ======================  ======================

The derivative's figures equal those of its first full pass, run signoff_l12_02: its final DEF has
the same SHA-256 as that run's, and the 16-lane grade's final DEF equals the one laid out on main in
this step. No hold margin moved in this step. Spares stay at 48 clusters of 18 cells in both grades,
since the specification sizes them by reach (Release 3.0, Targets).

.. image:: signoff_14_layout.png
   :width: 48%
.. image:: signoff_14_l12_layout.png
   :width: 48%

The spare maps (``make pictures-spares``), one cluster of the whole mix in each tile of 8 by 6, the
worst register 193.7 um and 188.4 um from its nearest cluster (``gen_lane[11]`` in both grades):

.. image:: signoff_14_spares.png
   :width: 48%
.. image:: signoff_14_l12_spares.png
   :width: 48%

Not run here: the kit's density rules, which judge a whole chip (the own density check passed), and
the inside of the kit's SRAMs.
