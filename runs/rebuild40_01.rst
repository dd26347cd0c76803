Release 4.0 rebuilt from its commit
===================================

``make release-4.0`` ran on main (commit 041a1d9 and the uncommitted 180 MHz work, which the rule does
not read) from an empty export of the release commit 8c1dec5, on a new machine with an empty build
folder. It started at 09:36 and exited 0 at 10:25 (49 min, 8 threads). The three grades ran one after
the other, with synthesis and layout of the next one beside the sign-off of the one before. Own checks
and sign-off took 1,010 s for ``pilotfish_160``, 898 s for ``pilotfish_l12`` and 1,015 s for
``pilotfish_rb512`` (DRC 1,007, 895 and 1,012 s)::

    SIGNOFF PASS pilotfish_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pilotfish_l12: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pilotfish_rb512: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    port-comparison time-out: 1370 s

The netlists and final DEFs keep the SHA-256 of run signoff_17:

==================  ========================  ===============  ===============
Configuration       File                      This run         signoff_17
==================  ========================  ===============  ===============
``pilotfish_160``   ``synth/pilotfish.v``     1580d37ec0f7...  1580d37ec0f7...
``pilotfish_160``   ``flow/final.def``        22bf9cfbfb3d...  22bf9cfbfb3d...
``pilotfish_l12``   ``synth/pilotfish.v``     6512a0563283...  6512a0563283...
``pilotfish_l12``   ``flow/final.def``        0c50081a05bd...  0c50081a05bd...
``pilotfish_rb512`` ``synth/pilotfish.v``     c39244e18c68...  c39244e18c68...
``pilotfish_rb512`` ``flow/final.def``        6d9745b24e62...  6d9745b24e62...
==================  ========================  ===============  ===============

Every own check of the release commit passed. This is the first whole run of the release commit's
own checks with the directed run ``status_queue`` in the port comparison of the 256-word grades
(run signoff_17 ran 16 runs on fae31e0)::

    pilotfish_160
    SCAN PASS: 8 chains, 6841 flops, lengths 855 to 856
    CLOCKS PASS: utilization 60.16%, clk skew 0.105 ns insertion 1.649 ns uncommon 1.202 ns, ring_clk skew 0.021 ns insertion 1.648 ns uncommon 0.663 ns
    status_queue: PASS, CAPABILITY 50460210, 72656 clk edges, 9082 ring_clk edges, 240 output changes, 0 port mismatches, 7 s
    PORT COMPARE PASS: 17 of 17 runs
    POWER PASS: cells 43.357 mW at full load, idle 4.9%, tracking 33.7%
    pilotfish_l12
    CLOCKS PASS: utilization 60.51%, clk skew 0.091 ns insertion 1.494 ns uncommon 1.140 ns, ring_clk skew 0.016 ns insertion 1.432 ns uncommon 0.672 ns
    status_queue: PASS, CAPABILITY 5046020c, 72656 clk edges, 9082 ring_clk edges, 240 output changes, 0 port mismatches, 5 s
    PORT COMPARE PASS: 17 of 17 runs
    POWER PASS: cells 35.622 mW at full load, idle 4.9%, tracking 32.4%
    pilotfish_rb512
    CLOCKS PASS: utilization 60.59%, clk skew 0.113 ns insertion 1.644 ns uncommon 1.209 ns, ring_clk skew 0.035 ns insertion 1.555 ns uncommon 0.666 ns
    PORT COMPARE PASS: 15 of 15 runs
    POWER PASS: cells 44.025 mW at full load, idle 4.9%, tracking 33.9%

The ``PORT COMPARE FAIL`` lines in the 512-word grade's log are the runs with its listed differences
from release 1.2 (the deeper report buffer in REPORT_DEPTH, REPORT_BUFFER_HIGH and the drop rule),
which the summary accepts as listed. The lock check had nothing to compare in the export, which lies
outside the project's tree.

The 16-lane layout of this run is the source of the clock latencies that the 180 MHz grade's
constraints give before its tree is built (``make planned-tree``).
