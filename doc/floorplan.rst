Floorplan
=========

Pilotfish-RTC is placed as one flat macro with six single-port SRAMs along its north and south
edges and the logic in a band between them. Samples enter on the west edge, reports leave on the
east edge, the register ring and the status outputs use the north edge and the scan pins the south
edge. The outline, the macro places, the halos and the pin spans below are set in
``flow/settings.tcl`` and applied by the floorplan, macro and pin stages.

Outline
-------

The core is sized for a starting utilization of 56%, counted as the cells after scan insertion,
the padding for hold into the SRAM inputs and the macros, over the core area. The figures are those
of the first synthesis at ``LANES`` = 16.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells after synthesis (28,963 cells)  557,587
Scan flops in place of 7,073 flops             102,665
Hold padding at the SRAM inputs (about 320     10,500
pins, two delay cells each)
Macros (six SRAMs)                             363,954
Total                                          1,034,707
=============================================  ==============

1,034,707 um2 at 56% gives 1,847,692 um2. A core of 3:2 with that area is 1,664.8 um wide and
1,109.9 um high. The core is rounded up to whole sites (0.48 um) and rows (3.78 um).

The outline is frozen with the RTL at these figures:

=============================  =====================================
Core                           1,665.12 x 1,111.32 um (3,469 sites x 294 rows)
Core area                      1,850,481 um2
Die                            1,674.72 x 1,118.88 um
Die area                       1,873,811 um2
Margin, core to die            4.80 um west and east, 3.78 um south and north
Cell area after scan           660,253 um2 at the first synthesis
Macro area                     363,954 um2
Starting utilization           55.9%
=============================  =====================================

The floorplan check accepts 56% with a tolerance of 3 points. One lane with its distribution copy
is about 22,000 um2, or 1.2% of the core, so the window holds the growth of about two lanes, which
covers the RTL changes after the freeze. A larger change, such as another lane count, needs a new
outline.

Macros
------

Every SRAM keeps its pins on one edge, which faces the logic that uses it. The north macros are R0,
with pins down, and the south macros are MX, with pins up. No macro is rotated.

================  ===============================  ===============  ======  ============================
Instance          Macro                            Place (um)       Orient  Rule
================  ===============================  ===============  ======  ============================
u_cand_list       RM_IHPSG13_1P_256x32_c2_bm_bist  4.80, 996.32     R0      north-west corner
u_code_table      RM_IHPSG13_1P_256x16_c2_bm_bist  441.44, 996.32   R0      20 um east of u_cand_list
u_report_buf      RM_IHPSG13_1P_256x64_c2_bm_bist  885.44, 996.32   R0      north-east corner, flush
u_dwell_store     RM_IHPSG13_1P_64x64_c2_bm_bist   845.44, 831.96   R0      100 um below u_report_buf,
                                                                            40 um off the east edge
u_hyp_table       RM_IHPSG13_1P_256x64_c2_bm_bist  4.80, 3.78       MX      south-west corner
u_trig_table      RM_IHPSG13_1P_256x32_c2_bm_bist  1253.28, 3.78    MX      south-east corner
================  ===============================  ===============  ======  ============================

The places follow the data flow. The candidate list and the code-phase table are read by the coarse
bank and the scheduler in the west half. The report buffer and the dwell store serve the period
processor and the report output in the east. The hypothesis table lies under the scheduler and the
lane array, and the cos/sin table under the period processor. No placement region is used, because
the macro pins and the port pins already draw each unit to its place, and regions would only leave
the channels that repair buffers then have to cross.

The dwell store blocks Metal1 to Metal4 over its whole width, so every vertical wire between the
report channel and the period processor below it must pass one of its ends. The report buffer's
write data, its capture registers' path to the register file and the scan links all make that
crossing. With the dwell store flush with the east edge, only the 4.8 um die margin was left on that
side, and global routing overflowed at both ends. The dwell store therefore stands 40 um off the east
edge, and that strip is kept free of cells for the wires.

Halos and channels
------------------

Each macro has a hard placement blockage around it. It is 20 um deep on the pin edge and 10 um on
the other edges, and none where the macro meets the core boundary. The dwell store's top edge has no
pins and takes 10 um. A strip narrower than 60 um between a macro and the core edge is blocked whole.
The floorplan check recomputes the halos from the settings and fails if any standard cell lies
inside one.

The report channel between the report buffer and the dwell store is 100 um high. Less the two halos,
it leaves 70 um, or 18 rows of 784 um (about 55,000 um2), for the report output and the capture
registers of the report buffer. It has no blockage. At ``LANES`` = 16 every register of the report
output (163) and every capture register of the report buffer (66) is placed inside it. A soft
blockage is placed in any other gap between halos narrower than 60 um, so that such gaps do not fill
with cells that crowd the macro pins. In this floorplan the only narrow gap, between the candidate
list and the code-phase table, is covered by their halos.

The register file's paths to all six memories cross the west mouth of the report channel, in the
area between the code-phase table, the dwell store and the north macros (688 to 835 um across, 812
to 976 um up). Cell density there is held to 55% by a partial blockage, which took the worst
global-routing hot spot from 110% to 102% of the routing capacity.

Pins
----

=====  ===================================================  =====================
Edge   Ports                                                Span (um)
=====  ===================================================  =====================
West   clk, rst_n, s_axis_tdata, s_axis_tvalid,             380 to 680
       period_strobe
East   m_axis_tdata, m_axis_tvalid, m_axis_tlast,           906.32 to 986.32
       m_axis_tready
North  ring_clk, ring_rst_n, ring_in, ring_shift,           688.24 to 875.44
       ring_update, ring_out, status, irq
South  scan_en, test_mode, scan_in, scan_out                799.28 to 1243.28
=====  ===================================================  =====================

The east span is the mouth of the report channel, the north span is the gap between the code-phase
table and the report buffer (with the register file and ring interface below it), and the south span
is the gap between the two south tables. ``clk`` is placed alone at the middle of the west edge
(559.44 um), opposite the middle of the core where the trunk of its tree ends, and the pin placer
places the other ports in their spans. Horizontal pins are on Metal3 and vertical pins on Metal2,
at least two tracks apart. Every port other than the two clocks meets a buffer (sg13g2_buf_4) next to
its pin, which the later repairs keep.

Power grid
----------

=================  ==========  ============  ===========  ======================================
Layer              Direction   Width (um)    Pitch (um)   Use
=================  ==========  ============  ===========  ======================================
Metal1             horizontal  0.44          3.78         rails along the rows
Metal5             horizontal  2.0           20           straps over each SRAM, across its
                                                          Metal4 supply pins
TopMetal1          vertical    4.0           75.6         straps over the whole block, which are
                                                          the block's VDD and VSS pins
=================  ==========  ============  ===========  ======================================

The rails join the TopMetal1 straps through via stacks, and the SRAM straps join the Metal4 pins
below and the TopMetal1 straps above. VDD!, VDDARRAY! and VSS! of each SRAM are connected to VDD and
VSS. TopMetal2 is left to the chip. Metal5 carries no straps over the rows, because a horizontal
Metal5 strap leaves the rails beside it without a via stack to TopMetal1. Every rail segment is then
at most 37.8 um from a via stack of its own net.

Static IR drop is checked at sign-off against the limit of 3% per rail, at the power of the workload
run. The block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps. The sign-off
figure assumes horizontal TopMetal2 straps every 150 um, with one feed point on each TopMetal1 strap
at each crossing (``signoff/pilotfish.power.toml``, written by ``scripts/power_sources.py`` from the
final DEF).

Clock tree
----------

``clk`` and ``ring_clk`` each get a buffer tree of sg13g2_buf_4, _8 and _16. Every clock net drives
at most 8 pins, the fanout limit of the cells' Liberty, and the tree is built with a skew bound of
0.15 ns. Every clock net above the registers is routed with the tree builder's non-default rule
(double spacing), which keeps the coupling capacitance of the long upper wires low. The unit and lane clock gates sit on the root net, so the tree reaches them first and then
balances the registers behind them against the free ones.

The memories are left out while the tree is built. Each memory clock pin then joins the net that
clocks the gate of its capture registers, or the first net above it with room under the fanout
limit, so that it leads its capture registers by at least the gate delay. This keeps the SRAM read
path of the Memories chapter of the specification within its budget and helps the hold into the
SRAM inputs.

In scan shift both clocks come from the tester in phase. The ring tree is about half as deep as the
core tree, so buffers (sg13g2_buf_2) are added at the ``ring_clk`` root until the two mean arrivals
at the slow corner are within 0.05 ns. Without them, paths from the ring flops into the core missed
hold in scan shift by up to 0.29 ns.

``scan_en`` is buffered into a tree by the placement and repair steps, with at most 8 loads on each
net. The tree stage checks that every scan flop and clock gate reaches the port through buffers and
inverters alone.

Routing layers
--------------

Signals route on Metal2 to Metal5, with the cells' own Metal1, and clocks on Metal3 to Metal5.
Supplies use up to TopMetal1. The floorplan check fails on any signal shape above Metal5 and on any
supply shape above TopMetal1.

Global routing keeps part of each layer's capacity back for the detailed router:

==========  ==========
Layer       Kept back
==========  ==========
Metal2      40%
Metal3      30%
Metal4      15%
Metal5      15%
==========  ==========

Metal2 holds the cell pins and fills first, so it gives most.

Scan
----

Every flop is swapped for its scan equivalent after the floorplan, and the chains are stitched by
location after the first global placement.

=================  ===================================================================
Flop               Scan flop
=================  ===================================================================
sg13g2_dfrbp_1     sg13g2_sdfrbp_1
sg13g2_dfrbp_2     sg13g2_sdfrbp_2
sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
=================  ===================================================================

Any other sequential cell stops the swap. The eight chains split the core into vertical strips of
equal flop count from west to east. Each chain runs north up the west half of its strip and back
south down the east half, so that it starts and ends near the scan pins. The ring_clk flops sit at
the tail of the chain whose strip holds them, behind a lockup latch (sg13g2_dllrq_1, RESET_B tied
high) that is open while the core clock is low. No chain ends on a synchronizer's first stage, which
is found as a flop that samples an asynchronous reset port or a flop of the other clock. The
scan enable of every scan flop and every clock gate is connected to scan_en.
