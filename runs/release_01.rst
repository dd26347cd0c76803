Release run of the first tree
=============================

This run made commit ``3f5f444`` a release candidate, which the clock tree change of run cts_03 then
replaced. Release 1.0 is the commit of run release_02.

The release run is ``signoff run signoff/pilotfish.toml --release`` in the clean clone of run
signoff_05, moved forward to ``3f5f444``. The commits between ``cfd9829`` and ``3f5f444`` change
documents, run records and the pending list alone, so every layout stage was up to date (``make
route`` rebuilt nothing) and the run read the build of signoff_05. It took 5 min 37 s::

   PASS  drc          3 of 3 items passed, 332 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=1.8738e+06 ... power_mw=44.543 period_ns=7.142 setup_slack_ns=0.65176 hold_slack_ns=0.033962 ...
   SIGNOFF PASS pilotfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with no check left out. Every figure
equals runs/signoff.csv. The hand-off views of run handoff_02 were written from the same build, and
the figures of the README are those of signoff_05 on this build.

The project's own pending row (the ``clk`` insertion delay against its own budget, run cts_02) is
not a check of the sign-off command, which judged nothing open. It stays open in signoff/pending.
