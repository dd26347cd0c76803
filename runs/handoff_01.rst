Hand-off views and their readback
=================================

The views for the chip were written from the routed block of 22 December 2026 (``build/flow`` and
``build/synth`` written at 13:21 UTC), copied to ``/var/cache/pilotfish/hbuild`` at 13:39 UTC at commit
``2bb5d0b``, and read back once, as the chip reads them. Both steps ran on the copy::

   make BUILD=/var/cache/pilotfish/hbuild handoff
   make BUILD=/var/cache/pilotfish/hbuild handoff-readback

The first takes about 5 s and the second about 11 s. Every readback check passed. The port slacks of
the scratch top, timed from the LEF and the Liberty alone, lie within 1.8 ps of the routed block's
in both modes and at both corners.

Causes and fixes
----------------

Only one constraint file came out, written by the layout tool from the functional constraints. Every
port delay in it counted from the clock pin of a register inside the block (``-reference_pin
u_report_out.skid_data[12]$_DFFE_PN0P_/CLK``), which a chip that reads the LEF cannot find. Two flat
files now come out, one for each mode, with the port delays counted from virtual clocks that stand
for the chip's registers beside the ports. The chip gives them the latency of its own tree.

The abstract's obstructions were the layout tool's own, which follow the block's wiring and leave
gaps between its shapes. The readback found this much of the outline open beyond 1 um from any pin:

=========  ==============
Layer      Open (um2)
=========  ==============
Metal1     23,112
Metal2     246,171
Metal3     253,246
Metal4     325,471
Metal5     524,455
TopMetal1  50,708
=========  ==============

The abstract step now closes Metal1 to TopMetal1 over the whole outline and leaves a notch at each of
the 120 signal pins, one spacing of its layer wider than the pin along the edge. On TopMetal1 the
VDD and VSS pin shapes stay open as well, so that the chip's vias can land on them. A first version
closed TopMetal1 over the supply pins too, which the LEF check now reports (VDD and VSS pins open on
TopMetal1), and a second opened the straps over their full height where the pins cover only part of
it, which the check reported as 198,235 um2 open.

The models were written from the functional constraints with the port delays, which set ``scan_en``
and ``test_mode`` to 0 and take the hold relation off both resets. Of the 34 data inputs, 32 had a
setup arc and 30 a hold arc (none for ``scan_en`` and ``test_mode``, no hold for ``rst_n`` and
``ring_rst_n``). They are now written from the clock definitions alone, and all 34 have both. Of
the arcs that both models have, only the setup arcs of the resets changed by more than 0.4 ps. With
``test_mode`` free they also hold the reset bypass to every flop, which adds 4.24 ns to ``rst_n`` and
1.69 ns to ``ring_rst_n`` at the slow corner.

With ``BUILD`` on the copy, ``make -n handoff`` showed the whole flow from synthesis rerunning,
because the target depended on the stage rules and the copy has no hash files. The target now
depends on no rule and stops when an input of the final stage is missing. Every path of the two
targets follows ``BUILD``, ``FLOW_BUILD`` and ``SYNTH_BUILD`` among them. The abstract step also set no
thread count and now takes 8 from the flow. The log of each model session shows that it read only
its own corner's Liberty files and SPEF.

Port timing
-----------

The scratch top holds one copy of the macro with every port wired straight to a top port. Each
session loads one corner: the block from its database and SPEF, the top from the LEF, the model and
the cells' Liberty (for the driving cell). Both read the same constraint file, and both give the
virtual clocks the block's mean clock arrival that the block session measures (``clk`` 1.502 ns and
``ring_clk`` 1.549 ns at the slow corner, 0.630 and 0.637 ns at the fast corner). Slacks are in ns,
from ``timing.rpt`` of the run above, in functional mode.

==================  ======  =======  ======  ======  ======
Group               Check   Corner   Own     Block   Top
==================  ======  =======  ======  ======  ======
inputs, clk         setup   slow     1.182   1.258   1.259
inputs, clk         hold    slow     0.338   0.413   0.411
inputs, clk         hold    fast     0.099   0.130   0.130
inputs, ring_clk    setup   slow     24.654  24.725  24.725
inputs, ring_clk    hold    slow     0.441   0.524   0.524
inputs, ring_clk    hold    fast     0.140   0.172   0.172
outputs, clk        setup   slow     1.427   1.467   1.465
outputs, clk        hold    slow     0.381   0.387   0.388
outputs, clk        hold    fast     0.102   0.111   0.112
outputs, ring_clk   setup   slow     27.517  27.461  27.460
outputs, ring_clk   hold    slow     0.760   0.692   0.692
outputs, ring_clk   hold    fast     0.247   0.238   0.238
==================  ======  =======  ======  ======  ======

In scan shift the top and the block agree as closely. The tightest row there is hold of the inputs
into ``ring_clk`` at the fast corner, +0.063 ns in both. Setup at the fast corner was compared too
and agrees within 1.1 ps. The comparison fails a row where the top differs from the block by more
than 0.010 ns or misses.

"Own" is the block under the constraints it was signed off with. Its port delays count from one
register's clock pin, whose arrival is derated late for a launch and early for a capture and shares
part of the tree with the port registers. The virtual clocks at the mean arrival have neither, so
under the hand-off files the inputs read up to 0.075 ns better at the slow corner and the ring
outputs up to 0.068 ns worse. A chip that gives the virtual clocks its own early and late latency
gets both effects back.

The setup and hold arcs of the models carry the block's derates, but the clock-to-output arcs do
not. With the derates taken off the macro at the top, the outputs read 0.143 ns too good at setup and
0.102 ns at hold (slow corner). The constraint files therefore keep the derates on every cell, the
macro included.

The one port path between the two clocks is left out of the groups. In functional mode the
``ring_clk`` flops at the tail of chain 3 drive ``scan_out[3]``, which is captured on the core clock
under a bound that ignores clock latency. The block reads +2.23 ns there and the top +0.60 ns,
because the model's arc holds the ring tree. For the same reason, and because its arc also holds the
reset bypass, ``rst_n`` under its functional bound reads +5.93 ns in the block and +3.12 ns at the
top (slow corner). Neither is the worst of its group. In scan shift the resets agree (``rst_n``
+13.300 and +13.301 ns at setup, +0.908 and +0.907 ns at hold).

Views
-----

=========================  ===========  ==========================================================
File                       Size (byte)  Readback
=========================  ===========  ==========================================================
pilotfish.gds              47,395,088   top cell, bounding box, six SRAMs, no empty cell
pilotfish.lef              58,236       outline, pins against the netlist, supplies, obstructions
pilotfish_slow.lib         361,409      arcs and capacitances, read by the scratch top
pilotfish_fast.lib         360,768      as the slow model, and against it
pilotfish.v                7,027,005    chains traced from each scan input to its scan output
pilotfish_chains.txt       263          against the stitch list and the traced netlist
pilotfish_slow.spef        55,468,739   not read back
pilotfish_typical.spef     55,468,736   not read back
pilotfish_fast.spef        55,468,739   not read back
pilotfish_func.sdc         3,779        read by the block and the top sessions
pilotfish_shift.sdc        1,932        read by the block and the top sessions
=========================  ===========  ==========================================================

The GDS has the one top cell ``pilotfish`` with the bounding box 0, 0 to 1,674.72, 1,118.88 um of the
LEF outline, and places the six SRAMs of the netlist. All 8 chains trace through the netlist with
exactly the flops of the stitch list, in its order (885 and 7 x 884, 7,073 flops). The fast model's
clock-to-output is 0.39 to 0.42 of the slow model's at the 84 outputs, and its minimum period is
0.40 (``clk``, 2.570 against 6.480 ns) and 0.53 (``ring_clk``) of the slow one.

Not read back: the SPEF files, which are byte copies of the sign-off extraction, the pin positions
against the floorplan's spans, the antenna figures of the LEF pins, and the GDS's geometry beyond
its cells (it is a byte copy of the signed-off ``final.gds``). The scratch top has one copy, since the
four copies share nothing but the views. There is no typical model.

Checks seen to fail
-------------------

Each check was run once on a bad input, made in a scratch folder beside the views.

===============================  =========================================  =====================================================
Check                            Bad input                                  Result
===============================  =========================================  =====================================================
port timing                      slow model as the fast one                 16 rows FAIL, outputs, clk hold at fast 0.111 block,
                                                                            1.228 top
fast against slow model          the same                                   ``highest 1.00 at clk (6.480 against 6.480 ns)``
fast against slow model          fast model written with both corners       the same line, although every arc but the minimum
                                 loaded (``-corner fast``)                  period was the fast one
LEF pins                         LEF cut after 28,000 bytes                 ``LEF has 80 signal pins, the netlist 120 ports``,
                                                                            and the top sessions stop (ODB-0292)
LEF obstructions                 the layout tool's own abstract             6 layers FAIL, as in the table above
GDS                              one SRAM instance deleted                  ``GDS places 5 SRAMs``, a second top cell
model arcs                       model from the old constraints             ``missing ring_rst_n hold, rst_n hold, scan_en setup``
scan netlist                     chain 2 listed one flop short              ``2  883  884  884  FAIL``
scan netlist                     one SCD pin of chain 5 tied low            ``5  884  0  884  FAIL``
hand-off inputs                  ``BUILD`` on an empty folder               ``handoff: .../flow/11_final.odb is missing``
===============================  =========================================  =====================================================

``tests/test_handoff.py`` repeats the cases of the Python checks on small views of their own.
