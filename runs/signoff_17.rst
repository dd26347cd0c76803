Sign-off of three grades from one clean checkout
================================================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit ``fae31e0``,
in a folder beside the project so that the lock check ran, laid out the three configurations side by
side and then signed off each with its own checks, one at a time: the 16-lane grade
``pilotfish_160``, the 12-lane derivative ``pilotfish_l12`` and the 512-word report buffer derivative
``pilotfish_rb512``. It took 75 min 30 s at 8 threads (own checks and sign-off 1,589 s, 1,292 s and
1,563 s, most of each in the kit's DRC, 1,583 s, 1,287 s and 1,558 s), beside a few shorter runs,
and exited 0::

   pilotfish_160: SIGNOFF PASS pilotfish_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pilotfish_l12: SIGNOFF PASS pilotfish_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pilotfish_rb512: SIGNOFF PASS pilotfish_rb512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off of pilotfish_160 pilotfish_l12 pilotfish_rb512 took 4448 s

Every own check passed for all three. The lock check passed for each. With ``--record`` the record
check writes and does not compare; the rows that it wrote equal those already in
``runs/signoff.csv`` for all three configurations, so the 16-lane grade stays within the record of
runs signoff_13 to signoff_15, the 12-lane derivative within that of signoff_15, and the 512-word
derivative within that of signoff_rb512_02.

SHA-256 (first 16 digits)::

   1580d37ec0f7781b  build/synth/pilotfish.v          equal to signoff_15
   6512a05632832f47  build/l12/synth/pilotfish.v      equal to signoff_15
   c39244e18c685399  build/rb512/synth/pilotfish.v    equal to signoff_rb512_02 and signoff_16
   22bf9cfbfb3da2f0  build/flow/final.def             equal to signoff_15
   0c50081a05bd8704  build/l12/flow/final.def         equal to signoff_15
   6d9745b24e62b3f1  build/rb512/flow/final.def       equal to signoff_rb512_02 and signoff_16

Own checks, passing in full::

   pilotfish_160
   SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
   CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
   POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
   PORT COMPARE PASS: 16 of 16 runs
   pilotfish_l12
   POWER PASS: cells 35.622 mW at full load, idle 4.9%, tracking 32.4%
   PORT COMPARE PASS: 16 of 16 runs
   pilotfish_rb512
   SCAN PASS: 8 chains, 6916 flops, lengths 864 to 865
   CLOCKS PASS: utilization 60.59%, clk skew 0.113 ns insertion 1.644 ns uncommon 1.209 ns, ring_clk skew 0.035 ns insertion 1.555 ns uncommon 0.666 ns
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 44.025 mW at full load, idle 4.9%, tracking 33.9%
   MEMORY LEADS PASS
   MEMORY READ HOLD PASS
   PORT COMPARE PASS: 15 of 15 runs

All three also passed the reset, idle clocking, isolation, gating, shift phase, density and fill
timing checks. The long port-comparison cases took 308 s (``long_lanes8``), 443 s and 385 s
(``long_lanes16`` of the 16-lane grade and of the derivative) and 310 s (``long_lanes12``), against
the derived time-out of 1,370 s.

The 512-word derivative's memory lines (fill timing, slow / fast)::

   MEMORY func u_report_buf setup 5.734 macro clock 0.861 capture clock 1.619 ..., inputs setup 2.159 hold 0.295, read hold 5.438 required 1.369 capture clock 1.472
   MEMORY func u_report_buf setup 9.919 macro clock 0.372 capture clock 0.681 ..., inputs setup 4.563 hold 0.086, read hold 1.945 required 0.605 capture clock 0.619

==========================================  ====================  ====================  ====================
Figure                                      pilotfish_rb512       pilotfish_160         pilotfish_l12
==========================================  ====================  ====================  ====================
die (um2)                                   1,964,944             1,873,811             1,726,736
synthesized cells                           29,763                29,510                26,519
utilization, cells and macros / core        60.59%                60.16%                60.51%
power of sign-off's workload run            30.611 mW             30.174 mW             24.830 mW
own power: full load (cells)                44.025 mW             43.357 mW             35.622 mW
own power: tracking / idle                  33.9% / 4.9%          33.7% / 4.9%          32.4% / 4.9%
setup, func slow / typical / fast           +0.397 / +1.070 /     +0.607 / +1.193 /     +0.524 / +1.147 /
                                            +1.468                +1.533                +1.508
hold, func slow / typical / fast            +0.216 / +0.125 /     +0.225 / +0.128 /     +0.217 / +0.130 /
                                            +0.071                +0.067                +0.063
setup, shift slow / typical / fast          +14.404 / +16.098 /   +13.967 / +15.849 /   +14.151 / +15.950 /
                                            +17.039               +16.913               +16.936
hold, shift slow / typical / fast           +0.201 / +0.124 /     +0.155 / +0.098 /     +0.158 / +0.097 /
                                            +0.049                +0.049                +0.049
static IR drop (worst rail, workload)       0.058%                0.053%                0.065%
DRC markers, LVS                            0, 14 of 14           0, 13 of 13           0, 13 of 13
coverage, lines / branches                  99.17% / 98.27%       99.14% / 97.80%       99.14% / 97.80%
mutants, all / control                      27 of 30, 19 of 20    26 of 30, 19 of 20    26 of 30, 19 of 20
twelve bench runs (``rtl_simulation_s``)    24.6 s                18.8 s                15.1 s
==========================================  ====================  ====================  ====================

The derivative keeps the margins of its first full pass (signoff_rb512_02): setup func +0.397 ns, hold
func fast +0.071 ns and shift fast +0.049 ns, since its layout is the same. The 256-word grades'
draws now leave 26 of 30, with ``report_count[3]`` stuck at 0 in STATUS.REPORTS as a survivor (16
lanes 28, 12 lanes 27), as in run signoff_16: release 4.0's RTL text moved the draws (design review
B14). The twelve bench runs' times are sign-off's ``rtl_simulation_s``, beside the own checks,
against the bench's 40 s.

The routed layout pictures drawn from signoff_16's build of the same DEFs are byte for byte the
committed ones (``doc/images/layout.png``, ``layout_l12.png``, ``runs/signoff_rb512_02_layout.png``
and ``_spares.png``); the derivative's is also ``doc/images/layout_rb512.png``.
