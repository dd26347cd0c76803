Release run of release 3.0
==========================

``signoff run signoff/pilotfish_l12.toml --release`` and then
``signoff run signoff/pilotfish_160.toml --release``, one after the other, on the release commit
``5f7e3f6`` in a clean clone beside the project's folder, with the build of run signoff_14 (clean
clone of the same commit, empty build). Run signoff_14 recorded no figure that differed from
``runs/signoff.csv``, so the release commit is the commit that it signed off. The two runs took
11 min 24 s and 10 min 51 s::

   pilotfish_l12
   PASS  lock         3 of 3 items passed, 1 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=26519 die_area_um2=1.7716e+06 ... power_mw=25.232 period_ns=6.25 setup_slack_ns=0.43087 hold_slack_ns=0.051223
   SIGNOFF PASS pilotfish_l12: 30 passed; not applicable: frozen, rebuilt, levels, faults

   pilotfish_160
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29510 die_area_um2=1.8738e+06 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
   SIGNOFF PASS pilotfish_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared 59 locked files, the derivative's limits and its 26 case files among them,
and found none missing or changed. The goals include each grade's locked power goal (at most 30.0 mW
at 12 lanes, 45.0 mW at 16) and the derivative's die area of at most 1,780,000 um2. The record check
held both grades to their rows of ``runs/signoff.csv``, the 16-lane grade to those of run
signoff_13. The release runs leave the kit's extra DRC rules out at this size ("this is a release of
over 10,000 cells"); run signoff_14 ran them on both grades, with 0 markers. ``signoff/pending`` is
empty, so no row was listed.
