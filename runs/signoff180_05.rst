Recorded sign-off of the 180 MHz grade with the acknowledge raised at the word's load
=====================================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0fd4861, from an empty build, at 8
threads: synthesis, layout to GDS with spares and fill, every own check and the whole ``signoff run
signoff/pilotfish_180.toml --record``. It took 22 min 59 s, of which own checks and sign-off 1,300 s.

Two changes lead to it. The register file raises the ring acknowledge at the edge that loads the
response word, one core cycle later than before, so a core reset that asserts at that edge and cuts
the acknowledge to a pulse leaves the ring the access's own word (Pilotfish-RTC design review, rows
GR6 and GR7). The locked case ``reset_core`` now places its core reset by the frame shift counted at
5.555 ns, so the bench, coverage, mutants and gate simulation judge every locked case, and the
pending list is empty. Sign-off gave::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  drc          3 of 3 items passed, 1295 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_hypothesis_cycles=1020 bench_lanes=16 bench_dwell_periods=64 synth_cells=29601 die_area_um2=1.8738e+06 core_area_um2=1.8505e+06 cell_area_um2=7.5441e+05 wire_length_um=2.3866e+06 power_mw=32.845 period_ns=5.555 setup_slack_ns=0.022086 hold_slack_ns=0.030976 timed_endpoints=41804 exceptions=12 excepted_endpoints=1162 max_delays_ns=55.555 hypothesis_rate=1
    SIGNOFF PASS pilotfish_180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no lock folder beside it, so ``lock`` was not applicable there, and ``--record`` writes
the figures without comparing them. Coverage reached 99.2% of lines and 97.8% of branches. The
mutant draw caught 26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic; its survivors are
listed in Pilotfish-RTC verification, Mutants that survive. The netlist and final DEF have SHA-256
6ac82e14... and 4fa60f1e....

.. image:: signoff180_05_layout.png

Before and after
----------------

======================================  ========================  ========================
Figure                                  signoff180_03 (c9293e9)   signoff180_05 (0fd4861)
======================================  ========================  ========================
sign-off verdict                        24 passed, 4 open         SIGNOFF PASS, 28 passed
synthesized cells                       29,753                    29,601
cell area                               760,390 um2               754,406 um2
setup / hold, func slow                 +0.079 / +0.233 ns        +0.022 / +0.215 ns
setup / hold, func typical              +0.618 / +0.134 ns        +0.566 / +0.120 ns
setup / hold, func fast                 +0.929 / +0.059 ns        +0.879 / +0.063 ns
setup / hold, shift slow                +14.189 / +0.169 ns       +14.265 / +0.137 ns
setup / hold, shift typical             +16.054 / +0.102 ns       +16.002 / +0.080 ns
setup / hold, shift fast                +17.085 / +0.045 ns       +17.006 / +0.031 ns
``power_mw``                            33.10 mW                  32.84 mW
own power, full / tracking / idle       49.525 / 16.876 / 2.440   48.985 / 16.536 / 2.688
memory leads, read slack                0.536 to 0.719, +0.110    0.557 to 0.883, +0.125
``clk`` trunk                           0.378 ns                  0.203 ns
``clk`` skew, below the trunk           0.103, 1.332 ns           0.188, 1.500 ns
======================================  ========================  ========================

The worst setup path is still ``m_axis_tready`` into the output bank's gate, and the worst hold is
shift mode at the fast corner from ``ring_rst_n`` into the ring reset's synchronizer.

The RTL change is three terms, yet synthesis came out 152 cells smaller and the placement and tree
differ throughout. The tree builder's branch point moved up: the common trunk ends 0.203 ns after
the root (0.378 ns before), so the part below it grew to 1.500 ns. The widest timed pairs run from
the period processor's report flags (``report_drop``, ``report_commit``) to the register file's
report counters (``report_drops``, ``reports``) and from ``u_sample_in.state`` to the period
processor's report address, 0.17 to 0.19 ns. The ``clk`` skew budget, met by the previous layout,
is missed again, and so is the budget below the trunk::

    clock       period registers        insertion  trunk uncommon paired  budget   span   skew  budget
    clk          5.555      6739   1.469 to  1.703  0.203    1.500  1.500   1.166  0.235  0.188   0.117  FAIL: uncommon insertion over budget, skew over budget
    ring_clk    50.000       103   1.651 to  1.752  1.003    0.749  0.749  14.500  0.100  0.100   1.450

Own checks
----------

::

    SCAN PASS: 8 chains, 6842 flops, lengths 855 to 856
    GATING PASS: build/flow/final.v: 98.47% of 6938 flip-flops behind 138 clock gates, 0 bad test enables
    CLOCKS FAIL: utilization 60.44%, clk skew 0.188 ns insertion 1.703 ns uncommon 1.500 ns, ring_clk skew 0.100 ns insertion 1.752 ns uncommon 0.749 ns
    MEMORY LEADS PASS
    PORT COMPARE PASS: 19 of 19 runs
    POWER PASS: cells 48.985 mW at full load, idle 5.5%, tracking 33.8%

XCHECK, IDLE CLOCK, ISOLATION, LATENCY, FILL TIMING and DENSITY passed as well.

Not run here: the directed runs and their mutants, which ``make ci`` runs (``make directed``,
``make directed-mutants``), and the floorplan check, which the layout does not change.
