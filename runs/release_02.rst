Release 1.0
===========

Release 1.0 is commit ``3bb9c99``. The release run is ``signoff run signoff/pilotfish.toml --release``
in the clean clone of run signoff_06, moved forward to ``3bb9c99``. The commits between ``aaaa9f3``
and ``3bb9c99`` change documents, run records, runs/signoff.csv and the pending list alone, so every
layout stage was up to date (``make route`` rebuilt nothing) and the run read the build of
signoff_06. It took 5 min 20 s::

   PASS  drc          3 of 3 items passed, 316 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=1.8738e+06 ... power_mw=43.599 period_ns=7.142 setup_slack_ns=0.74213 hold_slack_ns=0.043928 ...
   SIGNOFF PASS pilotfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with no check left out, and every
figure equals runs/signoff.csv as recorded by signoff_06. The pending list is empty, and every own
check passed in signoff_06. The hand-off views of run handoff_03 were written from the same build,
and the figures of the README are those of signoff_06 on this build.
