Release run of release 3.1
==========================

``signoff run signoff/pilotfish_l12.toml --release`` and then
``signoff run signoff/pilotfish_160.toml --release``, one after the other, on the release commit
``c974022`` in the clean clone of run signoff_15 beside the project's folder, with that run's build.
The release commit adds signoff_15's record rows and the derivative's pin tests on the new outline to
the flow of ``8c31226``, which signoff_15 built and signed off; no file that the layout reads changed
between the two. The runs took 8 min 30 s and 7 min 20 s, beside a CI run of the same commit::

   pilotfish_l12
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=26519 die_area_um2=1.7267e+06 ... power_mw=24.83 period_ns=6.25 setup_slack_ns=0.52398 hold_slack_ns=0.049302
   SIGNOFF PASS pilotfish_l12: 30 passed; not applicable: frozen, rebuilt, levels, faults

   pilotfish_160
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 436 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29510 die_area_um2=1.8738e+06 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
   SIGNOFF PASS pilotfish_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the 59 locked files, the derivative's limits with the area goal of at most
1,730,000 um2 among them. The goals held the derivative's die area (1,726,736 um2) and both power
goals (24.83 mW against 30.0, 30.17 mW against 45.0). The record check held each grade to its rows of
``runs/signoff.csv``: the derivative to signoff_15's, the 16-lane grade to those of signoff_13, which
signoff_15 wrote again unchanged. The release mode leaves the kit's extra DRC rules out at this size;
run signoff_15 ran them on both grades, with 0 markers. ``signoff/pending`` is empty.

An earlier ``--release`` run of the derivative on ``585a11d``, the commit before the pin tests were
corrected, also gave SIGNOFF PASS (30 checks, 525 s); its 16-lane run was stopped in favour of the
runs on the release commit.
