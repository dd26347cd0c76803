ECO of release 1.1: trials
==========================

Release 1.1 was brought into the routed database of release 1.0 (the build of signoff_06 and
release_02) by the ECO stages of ``eco/eco.mk``, run again after each change below with 8 threads.
Each stage takes seconds, so every idea was judged on the extracted final database and on partial
sign-off runs (``--only`` with their own ``--out``) before the whole sign-off of run signoff_07.

Changed inputs
--------------

A structural comparison of the released and the patched synthesis, with buffers and inverter pairs
taken as wires, found 12,074 register inputs with a different cone, in every unit of the design:
synthesis of the whole block restructures far more logic than the patch changes. The changed inputs
are therefore listed by name in ``eco/changes.txt`` (the read response, IRQ_STATUS.REPORT and the
two bank gate enables, 133 inputs with those of the 32 new registers), and the proofs of sign-off
judge the result. The plan takes 883 gates from the patched synthesis.

Reused nets
-----------

The first ECO netlist failed sign-off's ``equiv`` and ``rtl`` on 80 registers (``enable``,
``lane_mask``, ``periods`` and the changed ones). Seven of the 91 nets that the plan reused by name
carried the inverse of their synthesized signal in the routed netlist (all driven by an
``sg13g2_inv_1`` of the same name), because repair in release 1.0 had moved their loads and the name
onto the other polarity. A net is now reused only where 4,096 random patterns give the same values
in the released synthesis and in the routed netlist: 84 reused, 57 rejected. Both proofs then passed.

Timing of the new paths
-----------------------

==============================================================  ===============  ===============
Change                                                          Setup, global    Setup, final
                                                                route (ns)       extracted (ns)
==============================================================  ===============  ===============
repair on global routes, new nets without routes                -0.237           -0.947
repair on placement estimates, then on global routes            +0.063           -0.535
REPORT decision compares registers and write data side by side  +0.583           +0.054
repair on extracted wires (sizing only, by its own choice)      (same)           +0.297
release-1.0 nets dont_touch, new nets held to 0.5 ns of slew     +0.721           +0.425
the same with 1.0 ns of slew                                    +0.961           +0.575
==============================================================  ===============  ===============

The first layouts repaired nets that had no wires yet, and the mux of the read response kept single
gates on 0.1 pF wires with over 1 ns of slew. The extracted timing came about 0.6 ns under the
global routes' (release 1.0 showed the same), so repair before detailed routing aims 0.7 ns above
zero. Only the nets that the change made may be repaired, since the nets of release 1.0 are
dont_touch while repair runs. A slew bound of 0.5 ns on the new nets added about 1,380 buffers, and
1.0 ns about 570, with better timing.

Clock of the new registers
--------------------------

The count bank's tree had 13 leaves with 4 free places. New leaves on the two parents with room hung
270 um from their parent and arrived 50 ps after the latest register: ``clk`` insertion 1.648 ns
and skew 0.190 ns, over both budgets. One new parent of the parents' kind on the net above them,
with four new leaves under it for groups of the nearest eight flops, gave 1.604 ns and 0.143 ns
(release 1.0: 1.595 ns and 0.144 ns).

Held wires
----------

``make eco-hold-trial`` routed the changed nets in a scratch session in which every clock net was a
special net (``scripts/eco_hold.py``), and spliced their wiring back. The pins of new cells lay under
clock wires in 29 to 38 places, and those clock nets had to be released; with every wire held, 303
to 425 pins had no access, and releasing the nets over them left 2,450 violations. Against the
route of the flow in the same session, which may move any wire:

======================================  ==========  ==========  =========================
Route                                   Signal      Clock       Final setup (ns)
                                        nets moved  nets moved
======================================  ==========  ==========  =========================
flow's route, in the session            790         35          +0.244, +0.297 (two runs)
clock wires held, scratch session       667         29          -0.055, -0.068 (two runs)
======================================  ==========  ==========  =========================

The scratch session routes from a fresh global route, which took the new paths 0.3 ns slower, and
held only six clock nets more. The flow therefore routes in the session, and the record shows what
moved: of the nets of release 1.0 that keep their pins, 649 changed their wiring because the logic
stage changed them, 790 signal nets and 35 clock nets because the router moved them to reach the
pins of new cells. That is safe as measured: sign-off's ``frozen`` comparison keeps every cell,
place and sink of the clock tree but the listed ones, ``slack``, ``clocks``, ``routing`` and
``antenna`` pass on the extracted ECO layout, and the own clock report holds the insertion and skew
within their budgets.

Metal fill
----------

With the platform's fill rules (on release 1.0, run by the same stage) Metal2 to Metal4 stayed under
the kit's windowed minimum of 25% (lowest windows 15.2%, 20.7%, 20.4%). Shapes of 5, 3 and 2 um,
0.6 um apart and 0.42 um from other metal, within the kit's fill rules, brought every window over
25%, Metal1 included. That fill slowed the clock tree by 60 ps (``clk`` insertion 1.661 ns, over
its budget) and setup by 55 ps. Keeping fill 1.0 um from clock wires on Metal3 to Metal5 and off
their footprint on the layer above brought the insertion back to 1.608 ns; keeping it off the
Metal2 stubs as well took Metal2 under 25% again (21.3% to 21.9%) and was dropped.

Scan
----

All 32 new flops first joined one chain, which grew to 916 flops while the others held 884 and 885,
and the own scan flush check failed on chains that differ by 32 flops. They are now shared out four
to a chain, west to east as the chains' strips run: 888 and 889 flops.
