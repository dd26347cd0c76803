Integration
===========

Pilotfish-RTC is delivered as one hard macro, ``pilotfish``, of 1,674.72 x 1,118.88 um on IHP
SG13G2. The chip places four copies, one for each receive channel. Every copy is the same GDS and
the same set of views. The ports and their timing are specified in the interface document, and the
outline, pin spans and grid in the floorplan chapter.

Views
-----

``make handoff`` writes the views of the routed macro into ``build/handoff``:

==========================  ==================================================================
File                        Content
==========================  ==================================================================
pilotfish.gds               layout, with the cells and SRAMs merged in
pilotfish.lef               abstract: outline, pins, obstructions
pilotfish_slow.lib          timing model at slow_1p08V_125C
pilotfish_fast.lib          timing model at fast_1p32V_m40C
pilotfish.v                 netlist with scan chains
pilotfish_slow.spef         parasitics at the slow corner (maximum capacitance)
pilotfish_typical.spef      parasitics at the typical corner
pilotfish_fast.spef         parasitics at the fast corner (minimum capacitance)
pilotfish.sdc               the functional constraints of the block, written flat
==========================  ==================================================================

Each timing model is written in a session that holds only its own corner, so that neither view
takes delays from the other. The models are written from constraints without a driving cell on the
inputs, so that the chip's own drivers time the inputs at the top and no driver delay is counted
twice. The slow and fast models carry the block's clock tree delay in their arcs. The SRAMs are timed
by the kit's Liberty views, which are characterized and not estimated.

Outline and layers
------------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its supply grid.
TopMetal2 is free over the whole block for the chip's grid and wiring. No chip signal may be
routed over the block on TopMetal1 or below.

Pins
----

==========  ===================================================  =============  =========
Edge        Ports                                                Span (um)      Layer
==========  ===================================================  =============  =========
West        clk, rst_n, s_axis_tdata, s_axis_tvalid,             380 to 680     Metal3
            period_strobe
East        m_axis_tdata, m_axis_tvalid, m_axis_tlast,           906 to 986     Metal3
            m_axis_tready
North       ring_clk, ring_rst_n, ring_in, ring_shift,           688 to 875     Metal2
            ring_update, ring_out, status, irq
South       scan_en, test_mode, scan_in, scan_out                799 to 1243    Metal2
==========  ===================================================  =============  =========

Spans are measured along the edge from the south-west corner of the die. Every port other than the
two clocks meets a buffer (sg13g2_buf_4) next to its pin. Outputs are specified for a load of 30 fF
and inputs for a driver of sg13g2_buf_4.

Power pins
----------

VDD and VSS are the TopMetal1 straps of the block grid, 4 um wide, one strap of each net every
75.6 um, running over the full height of the die. The chip must join them from its TopMetal2 grid,
with a via array on every strap. The block's static IR figure assumes horizontal TopMetal2 straps
every 150 um or closer, and the drop of the chip's own grid comes on top of it. The limit of 3% per
rail is shared between the block and the chip, so the chip's part is 3% less the block's figure in
the sign-off report.

Clocks
------

======  ============  ==========================================================
Clock   Period (ns)   Use
======  ============  ==========================================================
clk     7.142         core, 140 MHz, functional mode
ring    50            register ring, asynchronous to ``clk``
both    40            scan shift, from the tester in phase
======  ============  ==========================================================

Each copy has its own clock trees. The mean insertion delay of the registers, from the pin, is
about 1.56 ns at the slow corner, 1.01 ns at the typical corner and 0.69 ns at the fast corner for
``clk``, and the ``ring_clk`` tree is delayed at its root to the same mean. The chip's clock tree must
balance each copy's ``clk`` pin against the timing model's latency. In scan shift the two clock pins
of a copy must see the same tester edge, because the paths from the ring flops into the core are
timed in phase. With the trees balanced they keep about 0.4 ns of hold margin, so an offset of
0.4 ns between the pins, ``ring_clk`` first, uses it up.

Port budgets count from the mean clock arrival at the block's registers, as the interface document
specifies. The registers on port paths lie within 0.1 ns of that mean at every corner.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. Each is synchronized to its
own clock inside the block on both edges. ``test_mode`` must be held low in functional mode, since it
bypasses both synchronizers. ``scan_en`` and ``test_mode`` are static in functional mode and switch
only at the tester's 40 ns. Each copy has eight scan chains of 884 or 885 flops, from ``scan_in[i]``
to ``scan_out[i]``, and the chain that holds the ``ring_clk`` flops has them at its tail behind a
lockup latch.

Four copies
-----------

Every copy has its own sample input, report output, ring ports, status outputs and scan ports, and
its own clock trees and reset synchronizers behind its ``clk``, ``ring_clk``, ``rst_n`` and
``ring_rst_n`` pins, so the copies can share the chip's clock and reset nets. The same views serve
all four copies. A copy may be placed mirrored, which moves its pin edges with it. Copies placed
on the same 75.6 um strap pitch keep their TopMetal1 straps under one TopMetal2 via pattern of the
chip grid.
