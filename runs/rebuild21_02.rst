Release 2.1 rebuilt from its commit, second run
===============================================

``make release-2.1`` on main (commit 2b11b96 and the README after it) ran again, from an empty
export of the release commit 4f3934a, with nothing else on the machine but the hand-off documents
being written. It exited 0 after 33 min 49 s at 8 threads (own checks and sign-off 1,952 s, of which
DRC 1,946 s)::

    PASS  drc          3 of 3 items passed, 1946 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pilotfish_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check of release 2.1 passed, with the figures of run signoff_13::

    SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
    CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
    POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
    LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
    DENSITY PASS
    FILL TIMING PASS
    long_lanes8: PASS, 2203056 clk edges, 275382 ring_clk edges, 1161 output changes, 0 port mismatches, 324 s
    long_lanes16: PASS, 2203056 clk edges, 275382 ring_clk edges, 1251 output changes, 0 port mismatches, 428 s
    PORT COMPARE PASS: 16 of 16 runs

The lock check had nothing to compare in the export, which lies outside the project's tree.
