Sign-off of the 180 MHz grade on main with the lock and the record
==================================================================

``make signoff`` on the project at commit c9893f5, which adds only the record rows of run
signoff180_07 to its commit eb25dce, with signoff180_07's build copied in (same netlist, SHA-256
6ac82e14..., and final DEF, SHA-256 1fe81ba6...), so that no stage ran again. Own checks and
sign-off took 1,155 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pilotfish_180: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave what they gave in signoff180_07, and the target ended with a non-zero status on
the own clock check::

    CLOCKS FAIL: utilization 60.64%, clk skew 0.114 ns insertion 1.719 ns uncommon 1.225 ns, ring_clk skew 0.086 ns insertion 1.724 ns uncommon 0.726 ns

The part below the trunk, 1.225 ns against 1.167 ns, stands in ``tb/pending``; the grade is not
signed off while it does.
