Release 1.0 configuration on the release 1.0 database
=====================================================

``make signoff-1.0`` on the empty build of run signoff_09 (a clean clone of ``4c3f211``) ran
``signoff/pilotfish.toml`` on the release 1.0 database that the same ``make signoff`` had rebuilt
first, with its own ``--out``. The RTL, constraints and layout scripts of release 1.0 are unchanged,
so the database is the one that signoff_06 signed off.

::

   PASS  drc          3 of 3 items passed, 1000 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=28963 ... setup_slack_ns=0.742 ... hold_slack_ns=0.044 ...
   SIGNOFF PASS pilotfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the record (19 items) matched the release 1.0 row of ``runs/signoff.csv``. With
signoff_09 and signoff_10, the three releases pass their own configurations from one empty build.
