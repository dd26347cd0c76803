Release 1.0 configuration after release 1.1
===========================================

``make signoff-1.0`` ran ``signoff run signoff/pilotfish.toml`` with its own ``--out`` on the release
1.0 database that the empty build of run signoff_07 (commit ``c7bce6a``) had made on its way to the
ECO, with the 1.0 GDS streamed for it on commit ``52bd0ee``. The RTL and layout scripts of release
1.0 are unchanged, and the configuration is the one that signed off release 1.0.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pilotfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of release 1.0's rows in ``runs/signoff.csv``:
setup +0.742 ns, 28,963 synthesized cells and 43.60 mW, as in signoff_06. ``make`` therefore still
rebuilds the release 1.0 database as it was signed off, beside release 1.1.
