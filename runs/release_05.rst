Release run of release 2.0
==========================

``signoff run signoff/pilotfish_160.toml --release`` on the release commit ``c6e7258``, with the
build of run signoff_12 (clean clone, empty build, commit ``301689f``; the release commit adds only
the recorded figures). It took 7 min 8 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 424 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=29255 ... power_mw=50.143 period_ns=6.25 setup_slack_ns=0.44961 hold_slack_ns=0.044368
   SIGNOFF PASS pilotfish_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out at this size, as for releases 1.1 and 1.2;
run signoff_12 ran them, with 0 markers. ``signoff/pending`` is empty, so no row was listed.

CI (``.ci/run``, ``make ci``) passed on a clean clone of ``c6e7258`` with an empty home folder in
6 min 34 s, beside this run: the bench, coverage and mutants of the 160 MHz configuration, the
idle clocking check and its mutants, the port comparison (14 of 14 runs, 142 s) and its mutant,
and the flow at 6.25 ns through placement with the equivalence proof, the early run and the
floorplan check (21 passed).

The same CI passed on clean clones of the fold commit ``aba3d11`` (release 1.2's sources folded in,
the flow still at 7.142 ns) in 3 min 33 s, and of ``8642372`` (documents after the release) in
6 min 14 s.
