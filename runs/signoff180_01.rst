First whole sign-off of the 180 MHz grade
=========================================

``make signoff`` on main at commit d944740 (the 180 MHz RTL, constraints and flow), with the build
of the same tree's earlier stages, ran the layout to GDS with spares and fill, every own check and
the whole ``signoff run signoff/pilotfish_180.toml``. Own checks and sign-off took 1,072 s at 8
threads, beside a CI run. Sign-off gave::

    SIGNOFF OPEN pilotfish_180 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=29662 die_area_um2=1.8738e+06 power_mw=32.964 period_ns=5.555 setup_slack_ns=0.0738 hold_slack_ns=0.0430

.. image:: signoff180_01_layout.png

Failing items by class
----------------------

=============  ================================================================================
Class          Items
=============  ================================================================================
function       bench ``reset_core``, and with it coverage, mutants (neither can run) and gate
               simulation of ``reset_core`` on both netlists: the locked case places its core
               reset by ring time counted at 7.142 ns a cycle, so at 5.555 ns its fill ends a
               period late and PERIODS reads 0x21 for 0x22. Release 4.0's RTL fails it alike.
               Listed open in the pending list.
record         no row of ``runs/signoff.csv`` for the grade yet (listed open)
own checks     CLOCKS: ``clk`` skew 0.120 ns against 0.1167 ns, 1.318 ns below the trunk against
               1.167 ns. PORT COMPARE 18 of 19: ``reset_core``'s own check fails with 0 port
               mismatches, which the comparison now accepts as listed (commit after d944740).
=============  ================================================================================

The other 15 bench runs pass, as do the 24 gate-level runs but ``reset_core``'s two. A trial run
before the ring tree fix (same RTL but the step flags) failed hold in scan shift by 0.475 ns from the
ring request into its synchronizer: the ring tree had been balanced against the core tree while the
planned latencies were still set, and got no delay. With the fix it got seven buffers and shift hold
passes at every corner.

Setup and hold
--------------

Slack in ns. The flow's figures are on its own extraction before fill, the fill-timing figures on the
flow's extraction of the filled layout, sign-off's on its own extraction of the final layout with fill.

======  ==========  ===================  ===================  ===================
Mode    Corner      Flow, without fill   Own, with fill       Sign-off, with fill
======  ==========  ===================  ===================  ===================
func    slow        +0.072 / +0.288      +0.098 / +0.288      +0.074 / +0.205
func    typical                          +0.609 / +0.163      +0.598 / +0.118
func    fast        +0.912 / +0.082      +0.904 / +0.082      +0.900 / +0.068
shift   slow                             +14.657 / +0.164     +14.660 / +0.164
shift   typical                          +16.250 / +0.095     +16.239 / +0.097
shift   fast                     +17.136 / +0.038     +17.117 / +0.043
======  ==========  ===================  ===================  ===================

Each pair is setup / hold. The flow's stages gave setup at the slow corner of +0.108 ns after the
tree and +0.126 ns after global routing.

``m_axis_tready``
-----------------

Sign-off's worst setup path is the one into the output bank's gate, +0.074 ns: 3.9 ns of input
delay from the mean arrival (1.681 ns), a port buffer and four cells (0.479 ns), against the gate's
clock pin at 0.911 ns, 0.77 ns ahead of the mean, and 0.166 ns of enable setup. At 6.25 ns release
2.1's worst path, into 66 enables, had +0.602 ns.

Memories
--------

Leads at the slow corner (late arrivals) and read slack, from the fill-timing check::

    memory          macro clock  capture   lead   bound  read slack
    u_cand_list           1.077    1.640  +0.563  +0.48     +0.136
    u_code_table          1.135    1.680  +0.545  +0.34     +0.241
    u_dwell_store         0.967    1.667  +0.700  +0.50     +0.197
    u_hyp_table           0.919    1.680  +0.761  +0.50     +0.269
    u_report_buf          0.984    1.676  +0.692  +0.50     +0.202
    u_trig_table          1.088    1.652  +0.564  +0.48     +0.128
    MEMORY LEADS PASS
    MEMORY READ HOLD PASS

The write, address and enable paths into the macros had +1.057 ns (``u_trig_table``) and more.

Clock budgets
-------------

::

    clk  5.555  6740  1.575 to 1.729  trunk 0.411  uncommon 1.318  budget 1.166  span 0.153  skew 0.120  budget 0.117  FAIL
    CLOCKS FAIL: utilization 60.93%, clk skew 0.120 ns insertion 1.729 ns uncommon 1.318 ns, ring_clk skew 0.016 ns insertion 1.670 ns uncommon 0.669 ns

Both budgets are missed; they are the closure step's first work (Pilotfish-RTC floorplan, Clock
tree). Sign-off's own clock figures (skew 0.151 ns over all registers, latency 1.601 ns, port skew
0.067 ns) passed its bounds.

Power
-----

Sign-off's ``power_mw`` is 32.96 mW against at most 36.0 mW. The own figures, cells at the typical
corner, beside release 2.1's (run signoff_13) scaled by 180/160::

    workload     this run   release 2.1 x 1.125
    full load    49.244     48.777 (43.357)
    tracking     16.505     16.448 (14.62)
    idle          2.457      2.396 (2.13)
    idle / full load 5.0% (at most 15%), tracking / full load 33.5% (at most 40%): POWER PASS

Other own checks
----------------

SCAN (8 chains, 6,843 flops, 855 to 856), GATING (99.85% of flops behind 138 gates), XCHECK, IDLE
CLOCK, ISOLATION, LATENCY, FILL TIMING and DENSITY passed. The floorplan check reads a starting
utilization of 0.555 (652,406 um2 of cells after scan), half a point under 56% on release 2.1's
outline. The port comparison passed the two long cases, eleven bench runs and the five directed runs
(``restart_lanes``, ``restart_groups``, ``status_queue``, ``reset_stall``, ``late_ready``) with 0
port mismatches.

``signoff run signoff/pilotfish_180.toml --only lock,design,bench,coverage,mutants`` on the same
tree gave SIGNOFF PARTIAL: lock and design pass, and bench, coverage and mutants are open on
``reset_core``.
