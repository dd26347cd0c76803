Release 2.0 rebuilt from its commit
===================================

``make release-2.0`` on main (commit 7bb156a)
exported the release commit c6e7258 into ``build/release_2.0`` and ran that commit's
``make signoff`` there, from an empty build: synthesis to GDS of the 160 MHz grade, then sign-off of
``signoff/pilotfish_160.toml`` with release 2.0's own limits and checks. It took 23 min 40 s at 8
threads, beside other runs::

    PASS  lvs          13 of 13 items passed, 510 s
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=29255 ... power_mw=50.143 period_ns=6.25 setup_slack_ns=0.44961 hold_slack_ns=0.044368
    SIGNOFF PASS pilotfish_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check of release 2.0 passed, with the figures of run signoff_12::

    CLOCKS PASS: utilization 61.67%, clk skew 0.111 ns insertion 1.650 ns uncommon 1.224 ns, ring_clk skew 0.051 ns insertion 1.722 ns uncommon 0.706 ns
    POWER PASS: cells 67.384 mW at full load, idle 2.9%, tracking 35.4%
    PORT COMPARE PASS: 14 of 14 runs
    FILL TIMING PASS

The lock check had nothing to compare in the export, which lies outside the project's tree. The
rebuild reads release 2.0's limits, which have no power goal; the 45.0 mW goal of release 2.1 is
judged on this tree's own sign-off.
