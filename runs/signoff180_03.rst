Recorded sign-off of the mended 180 MHz grade
=============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c9293e9, from an empty build, at 8
threads: synthesis, layout to GDS with spares and fill, every own check and the whole ``signoff run
signoff/pilotfish_180.toml --record``. It took 22 min 32 s, of which own checks and sign-off 1,270 s.
The RTL carries the mends of the queue updates after a disable, the coarse bank's code-phase read and
the handshake words in reset (Pilotfish-RTC specification, Release 5.0, RTL changes). Sign-off gave::

    OPEN  bench        15 of 16 items passed, 33 s
    OPEN  coverage     1 of 2 items passed, 33 s
    OPEN  mutants      0 of 1 items passed, 62 s
    OPEN  gatesim      22 of 24 items passed, 183 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pilotfish_180:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    figures: bench_hypothesis_cycles=1020 bench_lanes=16 bench_dwell_periods=64 synth_cells=29753 die_area_um2=1.8738e+06 core_area_um2=1.8505e+06 cell_area_um2=7.6039e+05 wire_length_um=2.4371e+06 power_mw=33.103 period_ns=5.555 setup_slack_ns=0.079242 hold_slack_ns=0.044771 timed_endpoints=41804 exceptions=12 excepted_endpoints=1164 max_delays_ns=55.555 hypothesis_rate=1
    SIGNOFF FAIL pilotfish_180 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults

The record item failed only because the pending list still held its row; the row went with the
recorded figures (commit 5b92500). The clone had no lock folder beside it, so ``lock`` was not
applicable there. Bench, coverage, mutants and gate simulation stay open on the locked case
``reset_core`` alone, as in run signoff180_01. The netlist and final DEF equal those of run
signoff180_02 (SHA-256 ee8cce81... and a86d8134...).

.. image:: signoff180_03_layout.png

Before and after
----------------

======================================  ========================  ========================
Figure                                  signoff180_01 (d944740)   signoff180_03 (c9293e9)
======================================  ========================  ========================
synthesized cells                       29,662                    29,753
setup / hold, func slow                 +0.074 / +0.205 ns        +0.079 / +0.233 ns
setup / hold, func typical              +0.598 / +0.118 ns        +0.618 / +0.134 ns
setup / hold, func fast                 +0.900 / +0.068 ns        +0.929 / +0.059 ns
setup / hold, shift slow                +14.660 / +0.164 ns       +14.189 / +0.169 ns
setup / hold, shift typical             +16.239 / +0.097 ns       +16.054 / +0.102 ns
setup / hold, shift fast                +17.117 / +0.043 ns       +17.085 / +0.045 ns
``power_mw``                            32.96 mW                  33.10 mW
own power, full / tracking / idle       49.244 / 16.505 / 2.457   49.525 / 16.876 / 2.440
memory leads, read slack                0.545 to 0.761, +0.128    0.536 to 0.719, +0.110
``clk`` skew, below the trunk           0.120, 1.318 ns           0.103, 1.332 ns
======================================  ========================  ========================

The worst setup path is still ``m_axis_tready`` into the output bank's gate. The flow's own final
report gave +0.042 / +0.285 ns at the slow corner and +0.916 / +0.085 ns at the fast one, and the
own fill timing +0.049 / +0.285 ns (func slow) and +0.038 ns of shift hold at the fast corner.

Own checks
----------

::

    SCAN PASS: 8 chains, 6842 flops, lengths 855 to 856
    GATING PASS: build/synth/pilotfish.v: 99.85% of 6842 flip-flops behind 138 clock gates, 0 bad test enables
    clk          5.555      6739   1.573 to  1.711  0.378    1.332  1.332   1.166  0.138  0.103   0.117  FAIL: uncommon insertion over budget
    CLOCKS FAIL: utilization 60.76%, clk skew 0.103 ns insertion 1.711 ns uncommon 1.332 ns, ring_clk skew 0.046 ns insertion 1.697 ns uncommon 0.703 ns
    memory         macro clock  capture    lead   bound read slack hold slow hold fast
    u_trig_table         1.096    1.632  +0.536   +0.48     +0.110    +4.390    +1.559
    MEMORY LEADS PASS
    PORT COMPARE PASS: 19 of 19 runs
    POWER PASS: cells 49.525 mW at full load, idle 4.9%, tracking 34.1%

XCHECK, IDLE CLOCK, ISOLATION, LATENCY, FILL TIMING and DENSITY passed as well. The ``clk`` skew now
meets its budget; the insertion below the trunk (1.332 ns against 1.166 ns) does not, and stays open
with the closure of the grade.

Not run here: the directed runs and their mutants, which ``make ci`` runs (``make directed``,
``make directed-mutants``), and the floorplan check, which the layout does not change.
