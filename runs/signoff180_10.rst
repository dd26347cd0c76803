Sign-off of the 180 MHz grade on main with the lock and the record, every own check passing
===========================================================================================

``make signoff`` on the project at commit ca0b1d7, which adds only the record rows of run
signoff180_09 to its commit 9cb8d6e, with signoff180_09's build copied in (same netlist, SHA-256
6ac82e14..., and final DEF, SHA-256 6060a714...), so that no stage ran again. Own checks and
sign-off took 1,054 s, and the target ended with status 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pilotfish_180: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed. The gating, fill-timing, memory-lead and port-comparison checks ran again
and passed (``PORT COMPARE PASS: 19 of 19 runs``). The others, the clock report among them, found
their reports of signoff180_09 up to date in the copied build and did not run again; there the own
clock check gave ``CLOCKS PASS: ... clk skew 0.089 ns ... uncommon 1.083 ns``.

The pending list (``tb/pending``) is empty.
