Sign-off with the record row
============================

``make signoff`` on main at commit 5b92500 (the recorded figures of run signoff180_03 and the record
row out of the pending list), with the build of run signoff180_02 on this machine. Synthesis ran again
for the assertion's change and gave the same netlist, so the layout stages did not rerun (final DEF
SHA-256 a86d8134..., as signoff180_02 and signoff180_03). Own checks and sign-off took 1,367 s at 8
threads, beside a CI run on a clean clone. Sign-off gave::

    PASS  lock         3 of 3 items passed, 1 s
    OPEN  bench        15 of 16 items passed, 33 s
    OPEN  coverage     1 of 2 items passed, 39 s
    OPEN  mutants      0 of 1 items passed, 63 s
    OPEN  gatesim      22 of 24 items passed, 227 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN pilotfish_180 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff180_03's (setup +0.079 ns, hold +0.045 ns, power_mw 33.10 mW). What stays
open is the locked case ``reset_core`` (bench, coverage, mutants, gate simulation), which the pending
list holds. The own checks gave the same verdicts as signoff180_03: CLOCKS failed on 1.332 ns of
insertion below the trunk against 1.166 ns, so the make target ended with status 2, and the others,
the port comparison 19 of 19 among them, passed.
