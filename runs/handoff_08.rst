Views of release 2.1 from the checkout of release 3.0
=====================================================

``make handoff`` and ``make handoff-readback`` for the 16-lane grade ran twice in this step: on main,
on a layout laid out by ``make layouts`` (commit f8e9fe4 and the hand-off changes after it), to show
that the view names and read-back of the 16-lane grade are unchanged by the derivative's view names,
and on the build of run signoff_14. Both passed every read-back, with the same verdicts as run
handoff_07 (``PIN COMPARISON PASS: outline and 122 pins (255 shapes) as the reference``, port timing
worst -0.0037 ns, SPEF read-back 0.0000 ns). The views keep release 2.1's names (``pilotfish.lef``
and so on), and all but the GDS are byte for byte equal between the two builds. The figures are in
run handoff_l12_02.
