Recorded sign-off of the 180 MHz grade with the clock tree of inverters
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9cb8d6e, from an empty build, at 8
threads: synthesis, layout to GDS with spares and fill, every own check and the whole ``signoff run
signoff/pilotfish_180.toml --record``. It took 19 min 37 s, of which own checks and sign-off 1,113 s.

The RTL and the netlist are those of runs signoff180_05 and signoff180_07 (netlist SHA-256
6ac82e14...). The clock step sets the trunk of ``clk`` as in signoff180_07 and now builds the tree of
inverters (sg13g2_inv_4, _8 and _16); each memory clock joins the net two inverters above its
capture gate's net; the global-route stage, after the read-flop and ungated-leaf buffers, evens out
the tree by sizing the cells on the clock paths of the 40 latest and 40 earliest registers
(Pilotfish-RTC floorplan, Clock tree). How the step was chosen is in run clocktree180_01, row I11.
Sign-off gave::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_hypothesis_cycles=1020 bench_lanes=16 bench_dwell_periods=64 synth_cells=29601 die_area_um2=1.8738e+06 core_area_um2=1.8505e+06 cell_area_um2=7.582e+05 wire_length_um=2.4524e+06 power_mw=32.696 period_ns=5.555 setup_slack_ns=0.17653 hold_slack_ns=0.036593 timed_endpoints=41804 exceptions=12 excepted_endpoints=1162 max_delays_ns=55.555 hypothesis_rate=1
    SIGNOFF PASS pilotfish_180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no lock folder beside it, so ``lock`` was not applicable there, and ``--record`` writes
the figures without comparing them. Coverage reached 99.2% of lines and 97.8% of branches, and the
mutant draw caught 26 of 30 (86.7%) and 19 of 20 in control logic, as in runs signoff180_05 and
signoff180_07. The final DEF has SHA-256 6060a714.... Every own check passed, and the target ended
with status 0.

.. image:: signoff180_09_layout.png

Before and after
----------------

======================================  ========================  ========================
Figure                                  signoff180_07 (eb25dce)   signoff180_09 (9cb8d6e)
======================================  ========================  ========================
sign-off verdict                        SIGNOFF PASS, 28 passed   SIGNOFF PASS, 28 passed
cell area                               758,102 um2               758,200 um2
setup / hold, func slow                 +0.100 / +0.235 ns        +0.177 / +0.241 ns
setup / hold, func typical              +0.614 / +0.128 ns        +0.665 / +0.146 ns
setup / hold, func fast                 +0.910 / +0.065 ns        +0.942 / +0.080 ns
setup / hold, shift slow                +14.570 / +0.174 ns       +14.304 / +0.179 ns
setup / hold, shift typical             +16.203 / +0.105 ns       +16.034 / +0.094 ns
setup / hold, shift fast                +17.115 / +0.047 ns       +17.002 / +0.037 ns
``power_mw``                            33.20 mW                  32.70 mW
own power, full / tracking / idle       49.471 / 16.919 / 2.814   48.547 / 16.475 / 2.911
memory leads, read slack                0.547 to 0.729, +0.104    0.671 to 0.747, +0.191
``clk`` insertion                       1.578 to 1.719 ns         1.437 to 1.550 ns
``clk`` trunk                           0.494 ns                  0.467 ns
``clk`` below the trunk (1.167)         1.225 ns                  1.083 ns
``clk`` timed skew (0.1167)             0.114 ns                  0.089 ns
======================================  ========================  ========================

The worst setup path is still ``m_axis_tready`` into the output bank's gate, and the worst hold is
shift mode at the fast corner from ``ring_rst_n`` into the ring reset's synchronizer. The worst
functional hold moved to the dwell store's write data into its SRAM (+0.080 ns at fast). The own
clock check::

    clock       period registers        insertion  trunk uncommon paired  budget   span   skew  budget
    clk          5.555      6739   1.437 to  1.550  0.467    1.083  1.083   1.166  0.113  0.089   0.117
    ring_clk    50.000       103   1.535 to  1.561  0.977    0.584  0.584  14.500  0.025  0.024   1.450

The trunk ends at the branch buffer (``clk_branch7689``). The latest register is
``u_report_out.m_axis_tdata[13]`` (1.550 ns), the earliest ``u_scheduler.hyp_wdata[22]`` (1.437 ns).
The global-route stage's sizing kept 17 of the sizes it tried, and its estimate of the span went
from 0.164 to 0.111 ns.

Own checks
----------

::

    SCAN PASS: 8 chains, 6842 flops, lengths 855 to 856
    GATING PASS: build/flow/final.v: 98.47% of 6938 flip-flops behind 138 clock gates, 0 bad test enables
    CLOCKS PASS: utilization 60.64%, clk skew 0.089 ns insertion 1.550 ns uncommon 1.083 ns, ring_clk skew 0.024 ns insertion 1.561 ns uncommon 0.584 ns
    MEMORY LEADS PASS
    MEMORY READ HOLD PASS
    FILL TIMING PASS
    DENSITY PASS
    PORT COMPARE PASS: 19 of 19 runs
    LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
    POWER PASS: cells 48.547 mW at full load, idle 6.0%, tracking 33.9%
