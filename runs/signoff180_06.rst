Sign-off with the lock and the record compared
==============================================

``make signoff`` on main at commit 3d0f846 (the recorded figures of run signoff180_05), with the
build of that run copied into this checkout's build folder. The netlist and final DEF equal
signoff180_05's (SHA-256 6ac82e14... and 4fa60f1e...), so synthesis and layout did not rerun. Own
checks and sign-off took 1,186 s at 8 threads. Sign-off gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  drc          3 of 3 items passed, 1180 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pilotfish_180: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff180_05's (setup +0.022 ns, hold +0.031 ns, power_mw 32.84 mW), and the
lock found every locked file equal to the project's copy, with the pending list empty. The
own checks gave the same verdicts as signoff180_05: CLOCKS failed on a ``clk`` skew of 0.188 ns
against 0.117 ns and 1.500 ns below the trunk against 1.166 ns, so the make target ended with a
non-zero status, and the others, the port comparison 19 of 19 among them, passed.
