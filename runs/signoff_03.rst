Third whole sign-off: SIGNOFF PASS
==================================

The third whole run, on the same layout as signoff_02 and with the pending list empty, passed every
check and held its figures to ``runs/signoff.csv``. It took 39.4 minutes::

   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pilotfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of signoff_02 (setup +0.652 ns, hold +0.034 ns, 44.5 mW, IR drop 0.051%,
0 DRC markers). The layout was then rebuilt with the last change of the tree-stage checks (the scan
enable check now counts every scan flop and clock gate on the tree), and the final DEF came out the
same byte for byte.

The project's own checks were not run with it: ``make signoff`` runs them after the command once they
are listed in ``OWN_CHECKS``.
