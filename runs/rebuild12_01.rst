Release 1.2 rebuilt from its commit
===================================

``make release-1.2`` on main (commit 3eab9d8, after the fold) exported the release commit 0f30438 into
``build/release_1.2`` and ran that commit's ``make signoff`` there, from an empty build: release 1.0
to its GDS, the release 1.1 ECO on it, the release 1.2 metal-only fix on that, then sign-off of
``signoff/pilotfish_respin.toml`` with release 1.2's own checks. It took 22 min 12 s at 8 threads::

    PASS  drc          3 of 3 items passed, 1158 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=29237 ... power_mw=43.633 period_ns=7.142 setup_slack_ns=0.34022 hold_slack_ns=0.042827
    SIGNOFF PASS pilotfish-respin: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check of release 1.2 passed, with the figures of run signoff_09::

    CLOCKS PASS: utilization 59.93%, clk skew 0.146 ns insertion 1.622 ns, ring_clk skew 0.083 ns insertion 1.715 ns
    POWER PASS: cells 56.834 mW at full load, idle 2.5%, tracking 35.1%

The lock check had nothing to compare in the export, which lies outside the project's tree. The
release 1.1 and 1.0 configurations (``RELEASE_TARGETS='signoff signoff-1.1 signoff-1.0'``) were not
run here; runs signoff_10 and signoff_11 passed them on the same commit's build.
