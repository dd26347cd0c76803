Release 1.1 configuration on the release 1.1 database
=====================================================

``make signoff-1.1`` on the empty build of run signoff_09 (a clean clone of ``4c3f211``) ran
``signoff/pilotfish_eco.toml`` on the release 1.1 database that the same ``make signoff`` had rebuilt
on its way to release 1.2, with its own ``--out``. The configuration, the patches of ``eco/patches``
and every ECO script are those of release 1.1, so the database is the one that signoff_07 signed
off.

::

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29229 ... power_mw=43.633 period_ns=7.142 setup_slack_ns=0.35348 hold_slack_ns=0.042814 ...
   SIGNOFF PASS pilotfish-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the record (19 items) matched the release 1.1 row of ``runs/signoff.csv``: setup
+0.353 ns and hold +0.043 ns, as in signoff_07. The run took about 24 minutes, most of it the kit's
DRC.
