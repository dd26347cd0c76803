Release 2.1 rebuilt from its commit
===================================

``make release-2.1`` on main (commit a2db73b) exported the release commit 4f3934a into
``build/release_2.1`` and ran that commit's ``make signoff`` there, from an empty build: synthesis to
GDS of the 160 MHz grade, then sign-off of ``signoff/pilotfish_160.toml`` with release 2.1's locked
limits, power goal included, and its own checks beside it. The machine was heavily loaded for most
of the run (a second sign-off run, simulations and CI, load average up to 25 on 15 cores), and the
run took 65 min 25 s, 3,916 s of it in DRC.

Sign-off passed, with release 2.1's figures of run signoff_13::

    PASS  drc          3 of 3 items passed, 3916 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=29510 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
    SIGNOFF PASS pilotfish_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed except the port comparison, so the target failed::

    CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
    POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
    SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
    LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
    FILL TIMING PASS
    DENSITY PASS
    long_lanes8: FAIL (no port comparison verdict, the bench gave no verdict, simulator exit 124), 900 s
    long_lanes16: FAIL (no port comparison verdict, the bench gave no verdict, simulator exit 124), 900 s
    PORT COMPARE FAIL: 14 of 16 runs

The two long cases ran into the comparison's 900 s time-out. Each took about 270 s in run signoff_13
on a quiet machine, and the other 14 runs passed with no port mismatch. The comparison alone was then
run again in the same folder (``make port-compare`` in ``build/release_2.1``, release 2.1's own
script), beside the layouts of the next sign-off run, and passed::

    long_lanes8: PASS, 2203056 clk edges, 275382 ring_clk edges, 1161 output changes, 0 port mismatches, 543 s
    long_lanes16: PASS, 2203056 clk edges, 275382 ring_clk edges, 1251 output changes, 0 port mismatches, 701 s
    PORT COMPARE PASS: 16 of 16 runs
    port comparison took 701 s with 4 jobs

The first run's failure was the machine's load, not the release: the whole ``make release-2.1`` was
run again on a quiet machine in run rebuild21_02 and passed. The 900 s time-out of release 2.1's
scripts stays as it is, and the long cases remain the part of that target that depends on the load.
The lock check had nothing to compare in the export, which lies outside the project's tree.
