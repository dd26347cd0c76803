From the timing plan to a layout that meets 6.25 ns with its fill
=================================================================

Run plan_01 met 6.25 ns on the flow's extraction by +0.035 ns without fill, too little for the
0.08 to 0.10 ns that the fill costs there, and its clock tree broke the skew budget. Each row below
is one run of the flow from the first stage that the change touches to the extracted final
database, at 8 threads, in ``build/flow`` or in a scratch copy of the tree. Setup is the flow's own
figure at slow; from the third row on the final stage draws the metal fill, so the figure counts it.
Clock figures are the own clock report's, where it was run (insertion range, part below the trunk,
widest spread over timed pairs).

=====================================================  ==========  ==========================================
Change                                                 Setup (ns)  Clock (ns) and the worst path
=====================================================  ==========  ==========================================
none (plan_01), no fill                                +0.035      1.582 to 1.726, 1.276, 0.142
setup repaired 0.15 ns past zero, no fill              -0.122      response word: estimate +0.35 at global
                                                                   route, 0.5 ns worse once extracted
response word a cycle after the acknowledge, skid      +0.256      1.646 to 1.914, 1.414, spread 0.268
register on every arriving word, fill
the same without the setup margin                      +0.385
the same with a skew bound of 80 ps                    -0.493      queue count of ``report_out`` into the
                                                                   period processor's report word, across
                                                                   the die
room and tail registered, period processor gate split  +0.225      1.590 to 1.776, 1.281, 0.177
in four, bound 80 ps
split in five                                          +0.237      1.399 to 1.594, 1.248, 0.159 (read flops)
read flops buffered at global route                    -0.142      lane word mux: a nand4_1 on 0.091 pF,
                                                                   1.64 ns of slew; spread 0.127
repair slew limit 0.6 ns                               +0.546      1.413 to 1.589, 1.239, 0.133
spare clusters                                         +0.480      1.457 to 1.647, 1.230, 0.133
pins at release 1.2's places                           +0.386      1.487 to 1.646, 1.457, 0.112
leaf clusters of at most 60 um (run cts_04)            +0.418      1.518 to 1.650, 1.224, 0.111
=====================================================  ==========  ==========================================

Three causes stand out. The global-route estimate missed single small gates that drive long wires:
the response mux and the lane word mux each kept a gate of drive 1 on about 0.09 pF, and extraction
read them 0.5 ns slower than the estimate. The flow's repairs now work under a slew limit of 0.6 ns,
which buffers such wires; that took the worst path from -0.142 to +0.546 ns. Two paths crossed the
die in one cycle from registers that could give their figure a cycle ahead, which the RTL now does
(Pilotfish-RTC specification, Release 2.0). The rest of the changes concern the clock tree (run
cts_04).

The first layout with pins from the placer was laid out before the pin comparison existed; the
comparison failed it on 115 pin shapes, and the pin stage now places every signal pin where release
1.2 did.

Sign-off's slack and clocks on the spare-cell row's layout (a whole run without ``--record``, whose
only failure was the missing record row)::

    figures: ... synth_cells=29255 ... power_mw=49.564 period_ns=6.25 setup_slack_ns=0.49282 hold_slack_ns=0.047977
    SIGNOFF FAIL pilotfish_160 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
