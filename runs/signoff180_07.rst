Recorded sign-off of the 180 MHz grade with the trunk of clk set by the script
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit eb25dce, from an empty build, at 8
threads: synthesis, layout to GDS with spares and fill, every own check and the whole ``signoff run
signoff/pilotfish_180.toml --record``. It took 19 min 24 s, of which own checks and sign-off 1,099 s.

The RTL and the netlist are those of run signoff180_05 (netlist SHA-256 6ac82e14...). The clock-tree
step now inserts the trunk of ``clk`` itself, a buffer beside the port and one at the branch point in
the middle of the box of the clock's sinks, and builds the tree below it. The global-route stage
estimates the wires from the extraction rules, sizes up in two rounds each leaf buffer whose
registers come more than 0.04 ns after the mean of all leaves, and buffers the read flops and ungated
leaves from 0.03 ns ahead of the mean (Pilotfish-RTC floorplan, Clock tree). How the step was
chosen is in run clocktree180_01. Sign-off gave::

    PASS  slack        42 of 42 items passed, 111 s
    PASS  clocks       16 of 16 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 290 s
    PASS  drc          3 of 3 items passed, 1095 s
    figures: bench_hypothesis_cycles=1020 bench_lanes=16 bench_dwell_periods=64 synth_cells=29601 die_area_um2=1.8738e+06 core_area_um2=1.8505e+06 cell_area_um2=7.581e+05 wire_length_um=2.3927e+06 power_mw=33.205 period_ns=5.555 setup_slack_ns=0.10044 hold_slack_ns=0.046684 timed_endpoints=41804 exceptions=12 excepted_endpoints=1162 max_delays_ns=55.555 hypothesis_rate=1
    SIGNOFF PASS pilotfish_180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no lock folder beside it, so ``lock`` was not applicable there, and ``--record`` writes
the figures without comparing them. Coverage reached 99.2% of lines and 97.8% of branches, and the
mutant draw caught 26 of 30 (86.7%) and 19 of 20 in control logic, as in run signoff180_05. The
final DEF has SHA-256 1fe81ba6....

.. image:: signoff180_07_layout.png

Before and after
----------------

======================================  ========================  ========================
Figure                                  signoff180_05 (0fd4861)   signoff180_07 (eb25dce)
======================================  ========================  ========================
sign-off verdict                        SIGNOFF PASS, 28 passed   SIGNOFF PASS, 28 passed
cell area                               754,406 um2               758,102 um2
setup / hold, func slow                 +0.022 / +0.215 ns        +0.100 / +0.235 ns
setup / hold, func typical              +0.566 / +0.120 ns        +0.614 / +0.128 ns
setup / hold, func fast                 +0.879 / +0.063 ns        +0.910 / +0.065 ns
setup / hold, shift slow                +14.265 / +0.137 ns       +14.570 / +0.174 ns
setup / hold, shift typical             +16.002 / +0.080 ns       +16.203 / +0.105 ns
setup / hold, shift fast                +17.006 / +0.031 ns       +17.115 / +0.047 ns
``power_mw``                            32.84 mW                  33.20 mW
own power, full / tracking / idle       48.985 / 16.536 / 2.688   49.471 / 16.919 / 2.814
memory leads, read slack                0.557 to 0.883, +0.125    0.547 to 0.729, +0.104
``clk`` insertion                       1.469 to 1.703 ns         1.578 to 1.719 ns
``clk`` trunk                           0.203 ns                  0.494 ns
``clk`` below the trunk (1.167)         1.500 ns                  1.225 ns
``clk`` timed skew (0.1167)             0.188 ns                  0.114 ns
======================================  ========================  ========================

The worst setup path is still ``m_axis_tready`` into the output bank's gate, and the worst hold is
shift mode at the fast corner from ``ring_rst_n`` into the ring reset's synchronizer. The mean
arrival of ``clk`` moved from 1.556 to 1.637 ns; the ports' budgets follow it.

The own clock check::

    clock       period registers        insertion  trunk uncommon paired  budget   span   skew  budget
    clk          5.555      6739   1.578 to  1.719  0.494    1.225  1.225   1.166  0.141  0.114   0.117  FAIL: uncommon insertion over budget
    ring_clk    50.000       103   1.638 to  1.724  0.997    0.726  0.726  14.500  0.086  0.086   1.450

The trunk ends at the branch buffer (``clk_branch7689``), 0.494 ns after the pin. The timed skew is
within its budget; the part below the trunk is 0.058 ns over its budget and stands in ``tb/pending``.
The latest register is the trigger table's read flop (``u_trig_table.read_done``, 1.719 ns), which the
global-route stage buffered from 0.032 ns ahead of the mean; its path below the trunk::

    clk_branch7689/X                 0.494
    clkbuf_2_1__f_clk_branch7681     0.518  (sg13g2_buf_16, 5 loads)
    clkbuf_leaf_4_clk_branch7681     0.717  (sg13g2_buf_16, 3 loads)
    clkbuf_leaf_22_clk_branch7681    0.869  (sg13g2_buf_8, 3 loads)
    clkbuf_4_3_0_clk_branch7681      1.035  (sg13g2_buf_4, 7 loads)
    clkbuf_5_1__f_clk_branch7681     1.192  (sg13g2_buf_4, 1 load)
    clkbuf_leaf_39_clk_branch7681    1.322  (sg13g2_buf_4, 1 load)
    u_trig_table.u_read_gate         1.457
    u_trig_table_read_clock          1.605  (sg13g2_buf_2)
    read_done/CLK                    1.719

The registers behind the deepest gates pass as many stages: two tree levels to the gate, the gate,
and three levels under it, at about 0.19 ns a stage at the slow corner.

Own checks
----------

::

    SCAN PASS: 8 chains, 6842 flops, lengths 855 to 856
    GATING PASS: build/flow/final.v: 98.47% of 6938 flip-flops behind 138 clock gates, 0 bad test enables
    CLOCKS FAIL: utilization 60.64%, clk skew 0.114 ns insertion 1.719 ns uncommon 1.225 ns, ring_clk skew 0.086 ns insertion 1.724 ns uncommon 0.726 ns
    MEMORY LEADS PASS
    FILL TIMING PASS
    DENSITY PASS
    PORT COMPARE PASS: 19 of 19 runs
    LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
    POWER PASS: cells 49.471 mW at full load, idle 5.7%, tracking 34.2%
