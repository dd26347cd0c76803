Release run of release 4.0
==========================

``signoff run signoff/pilotfish_rb512.toml --release``, then ``pilotfish_160`` and ``pilotfish_l12``
the same way, one after the other, on the release commit ``8c1dec5`` in the clean clone of run
signoff_17 beside the project's folder, with that run's build. The release commit adds to the flow
of ``fae31e0``, which signoff_17 built and signed off, the run records and documents, the directed
run ``status_queue`` of the 256-word grades and its mutant, and the README; no file that the layout
or sign-off reads changed between the two. The runs took 828 s, 500 s and 449 s, beside a CI run of
the same commit, and each exited 0::

   pilotfish_rb512
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=29763 die_area_um2=1.9649e+06 ... power_mw=30.611 period_ns=6.25 setup_slack_ns=0.39734 hold_slack_ns=0.048661 ... multicycles=3
   SIGNOFF PASS pilotfish_rb512: 30 passed; not applicable: frozen, rebuilt, levels, faults

   pilotfish_160
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 494 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29510 die_area_um2=1.8738e+06 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
   SIGNOFF PASS pilotfish_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

   pilotfish_l12
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 442 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=26519 die_area_um2=1.7267e+06 ... power_mw=24.83 period_ns=6.25 setup_slack_ns=0.52398 hold_slack_ns=0.049302
   SIGNOFF PASS pilotfish_l12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the 60 locked files ("0 of 60 locked files are missing or changed"), the
derivative's limits among them. The goals held the derivative's die area (1,964,944 um2 against
1,965,000) and its power (30.611 mW against 31.5). The record check held each grade to its rows of
``runs/signoff.csv``, which signoff_17 wrote again unchanged: the derivative to signoff_rb512_02's,
the 16-lane grade to those of signoff_13 and the 12-lane derivative to signoff_15's. The release mode
leaves the kit's extra DRC rules and the density check out at this size; run signoff_17 ran the extra
rules on all three grades with 0 markers, and the project's own density check passed for each.

Sign-off notes the report buffer's multicycle paths (``constraints/clocks.sdc`` lines 36 and 38,
``constraints/shift.sdc`` lines 21 and 23) as not proved by it; the wrapper's assertion
``read_spacing_kept`` checks their condition in every simulation (design review B2).
``signoff/pending`` is empty.
