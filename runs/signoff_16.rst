Sign-off of three grades, first clean checkout
==============================================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build on a clean clone of commit ``01114df``,
beside the project so that the lock check ran. It laid out the three configurations side by side and
signed off each with its own checks, one at a time, in 81 min 54 s at 8 threads, beside other runs,
and exited 2::

   pilotfish_160: SIGNOFF PASS pilotfish_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pilotfish_l12: SIGNOFF PASS pilotfish_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pilotfish_rb512: SIGNOFF PASS pilotfish_rb512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off of pilotfish_160 pilotfish_l12 pilotfish_rb512 took 4859 s

Every own check of the 16-lane and 12-lane grades passed. The 512-word derivative's port comparison
failed one run of 15::

   registers: FAIL (unlisted difference stream beat_after_drop), ... 10008 port mismatches, 138 s
       stream beat_after_drop: 12 mismatches from 2303559.375 ns, NOT LISTED
   PORT STREAM registers: 270 beats paired, design 276 beats and 0 drops, release 1.2 270 beats and 3 drops

The registers run's new last phase (commit fddba3c) writes six reports after the drain of 132 reports,
of which release 1.2 drops 3, so the six reports' 12 beats pair with other beats. The difference is
expected and was not listed, because the port comparison was not run after the case change. Commit
fae31e0 lists it, and ``make rb512-port-compare`` of registers then passed (90 s). Every other own
check of the derivative passed, the memory read hold among them.

The rows that ``--record`` wrote into ``runs/signoff.csv`` equal those already committed, for all
three configurations: the 16-lane grade's of runs signoff_13 to signoff_15, the 12-lane
derivative's of signoff_15 and the 512-word derivative's of signoff_rb512_02.

SHA-256 (first 16 digits)::

   1580d37ec0f7781b  build/synth/pilotfish.v          equal to signoff_15
   6512a05632832f47  build/l12/synth/pilotfish.v      equal to signoff_15
   c39244e18c685399  build/rb512/synth/pilotfish.v    equal to the working build of signoff_rb512_02
   22bf9cfbfb3da2f0  build/flow/final.def             equal to signoff_15
   0c50081a05bd8704  build/l12/flow/final.def         equal to signoff_15
   6d9745b24e62b3f1  build/rb512/flow/final.def       equal to the working build of signoff_rb512_02

The run does not stand as the release's sign-off, since an own check failed; run signoff_17 repeats
it on ``fae31e0``.
