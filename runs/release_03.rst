Release 1.1
===========

``signoff run signoff/pilotfish_eco.toml --release --out build/signoff_release`` ran on commit
``52bd0ee`` with the build of run signoff_07, after ``make handoff handoff-readback`` (run
handoff_04). The commit adds no input of any stage to the commit of signoff_07 (``c7bce6a``): a
``make eco-gds`` on it rebuilt nothing. It took 7 min 22 s.

::

   PASS  frozen       6 of 6 items passed, 160 s
   PASS  drc          3 of 3 items passed, 437 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pilotfish-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check found every main figure within 2% of the rows that signoff_07 wrote into
``runs/signoff.csv``, the same rows as the working build's earlier run. The release bars passed with
the two rows of the project's own checks in ``signoff/pending`` (density and the hand-off
read-back), which are not rows of the sign-off command. In signoff_07 the deck ran with its extra
rules (862 rules) and gave no marker.

Release 1.1 is commit ``52bd0ee``. Release 1.0 stays commit ``3bb9c99`` with runs signoff_06,
handoff_03 and release_02.
