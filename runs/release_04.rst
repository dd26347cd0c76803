Release 1.2
===========

``signoff run signoff/pilotfish_respin.toml --release`` ran on commit ``0f30438`` with the build of
run signoff_09, after ``make handoff handoff-readback`` (run handoff_05) and ``make signoff-1.1``
(run signoff_10). The commit adds no input of any stage to the commit of signoff_09 (``4c3f211``):
its changes are run records, documents, ``runs/signoff.csv`` and the emptied pending list. It took
7 min 37 s.

::

   PASS  frozen       8 of 8 items passed, 155 s
   PASS  drc          3 of 3 items passed, 452 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pilotfish-respin: 31 passed; not applicable: rebuilt, levels, faults

The record check found every main figure within its tolerance of the rows that signoff_09 wrote
into ``runs/signoff.csv``. ``signoff/pending`` is empty. The release run leaves the kit's extra rules
out at this size; in signoff_09 the deck ran with them and gave no marker.

Release 1.2 is commit ``0f30438``. Release 1.1 stays commit ``52bd0ee`` (runs signoff_07,
handoff_04 and release_03), and release 1.0 commit ``3bb9c99`` (runs signoff_06, handoff_03 and
release_02).
