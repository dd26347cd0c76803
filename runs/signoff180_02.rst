Sign-off of the mended RTL, bench not built
===========================================

``make signoff`` on main at commit 6011c26 (the queue, coarse bank and handshake mends with the
handshake assertion), from an empty build on this machine, at 8 threads. Synthesis, layout, own
checks and sign-off took 24 min 9 s. Sign-off gave::

    ERROR bench        0 of 1 items passed, 1 s
            error run: the bench does not build: %Error: Internal Error: rtl/pilotfish.sv:637:50: ../V3Width.cpp:2890: EnumItemRef can't deref back to an Enum
    ERROR goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL pilotfish_180 (not signed off): 24 passed; failed: bench, goals; open: coverage, mutants, gatesim, record

The assertion compared ``u_reg_file.state`` with ``u_reg_file.IDLE``. The project's simulator took the
enum item through the hierarchical name, the sign-off bench's simulator stopped at elaboration, and
``goals`` then had no hypothesis figure. Commit ba5b7af compares the state with its encoding (2'd0).
A ``signoff run --only bench,goals,coverage,mutants`` with its own output folder on that commit gave
bench 15 of 16 (``reset_core`` open as listed) and the hypothesis figure (1,020 cycles).

The assertion is left out of synthesis, so the netlist of ba5b7af is byte for byte the netlist of this
run, and the final DEF of run signoff180_03 is this run's (SHA-256 ee8cce81... and a86d8134...).
Every other item, and every own check but CLOCKS, passed with the figures of signoff180_03.
