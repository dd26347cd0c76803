Release run of release 2.1
==========================

``signoff run signoff/pilotfish_160.toml --release`` on the release commit ``4f3934a``, with the
build of run signoff_13 (clean clone, empty build, commit ``69c0a91``; the release commit adds only
the recorded figures). It took 7 min 23 s::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 83 s
   PASS  power        4 of 4 items passed, 201 s
   PASS  drc          3 of 3 items passed, 439 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29510 ... power_mw=30.174 period_ns=6.25 setup_slack_ns=0.60745 hold_slack_ns=0.049206
   SIGNOFF PASS pilotfish_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include ``power_mw`` at most 45.0 of the locked limits. The release run leaves the kit's
extra DRC rules out at this size, as for releases 1.1 to 2.0; run signoff_13 ran them, with 0
markers. ``signoff/pending`` is empty, so no row was listed.

CI (``.ci/run``, ``make ci``) passed on a clean clone of ``88ab1e9`` (the documents after the
release) with an empty home folder in 11 min 31 s, beside the release run and the breakdown of run
breakdown_02: the bench, coverage and mutants of the 160 MHz configuration, the idle clocking check
and its mutants, the port comparison (16 of 16 runs, 267 s) and its mutant, the directed runs and
their mutants, the latency check's mutant, and the flow at 6.25 ns through placement with the
equivalence proof, the early run and the floorplan check (21 passed).

The same CI passed again on a clean clone of ``a686edd``, after the documents of the release, in
10 min 6 s with nothing else running.
