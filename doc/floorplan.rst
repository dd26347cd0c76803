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
the padding for hold into the SRAM inputs and the macros, over the core area.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells after the scan swap             578,630
Hold padding at the SRAM inputs (about 320     10,500
pins, two delay cells each)
Macros (six SRAMs)                             363,954
Total                                          953,084
=============================================  ==============

953,084 um2 at 56% gives 1,701,936 um2. A core of 3:2 with that area is 1,597.8 um wide and
1,065.2 um high. The core is rounded up to whole sites (0.48 um) and rows (3.78 um):

=============================  =====================================
Core                           1,600.32 x 1,065.96 um (3,334 sites x 282 rows)
Core area                      1,705,877 um2
Die                            1,609.92 x 1,073.52 um
Margin, core to die            4.80 um west and east, 3.78 um south and north
Starting utilization           55.9% at the first synthesis
=============================  =====================================

The floorplan check accepts 56% with a tolerance of 3 points. One lane with its distribution copy
is about 22,000 um2, or 1.3% of the core, so the window holds the growth of about two lanes, which
covers the RTL changes after the freeze. A larger change, such as another lane count, needs a new
outline.

Macros
------

Every SRAM keeps its pins on one edge, which faces the logic that uses it. The north macros are R0,
with pins down, and the south macros are MX, with pins up. No macro is rotated.

================  ===============================  ============  ======  ===========================
Instance          Macro                            Place (um)    Orient  Rule
================  ===============================  ============  ======  ===========================
u_cand_list       RM_IHPSG13_1P_256x32_c2_bm_bist  4.80, 950.96   R0      north-west corner
u_code_table      RM_IHPSG13_1P_256x16_c2_bm_bist  441.44, 950.96 R0      20 um east of u_cand_list
u_report_buf      RM_IHPSG13_1P_256x64_c2_bm_bist  820.64, 950.96 R0      north-east corner, flush
u_dwell_store     RM_IHPSG13_1P_64x64_c2_bm_bist   820.64, 786.60 R0      100 um below u_report_buf
u_hyp_table       RM_IHPSG13_1P_256x64_c2_bm_bist  4.80, 3.78     MX      south-west corner
u_trig_table      RM_IHPSG13_1P_256x32_c2_bm_bist  1188.48, 3.78  MX      south-east corner
================  ===============================  ============  ======  ===========================

The places follow the data flow. The candidate list and the code-phase table are read by the coarse
bank and the scheduler in the west half. The report buffer and the dwell store serve the period
processor and the report output in the east. The hypothesis table lies under the scheduler and the
lane array, and the cos/sin table under the period processor. No placement region is used, because
the macro pins and the port pins already draw each unit to its place, and regions would only leave
the channels that repair buffers then have to cross.

Halos and channels
------------------

Each macro has a hard placement blockage around it. It is 20 um deep on the pin edge and 10 um on
the other edges, and none where the macro meets the core boundary. The dwell store's top edge has no
pins and takes 10 um. The floorplan check recomputes these halos from the settings and fails if any
standard cell lies inside one.

The report channel between the report buffer and the dwell store is 100 um high. Less the two halos,
it leaves 70 um, or 18 rows of 784 um (about 55,000 um2), for the report output and the capture
registers of the report buffer. It has no blockage. A soft blockage is placed in any other gap
between halos narrower than 60 um, so that such gaps do not fill with cells that crowd the macro
pins. In this floorplan the only narrow gap, between the candidate list and the code-phase table, is
covered by their halos.

Pins
----

=====  ===================================================  =====================
Edge   Ports                                                Span (um)
=====  ===================================================  =====================
West   clk, rst_n, s_axis_tdata, s_axis_tvalid,             380 to 680
       period_strobe
East   m_axis_tdata, m_axis_tvalid, m_axis_tlast,           860.96 to 940.96
       m_axis_tready
North  ring_clk, ring_rst_n, ring_in, ring_shift,           688.24 to 810.64
       ring_update, ring_out, status, irq
South  scan_en, test_mode, scan_in, scan_out                799.28 to 1178.48
=====  ===================================================  =====================

The east span is the mouth of the report channel, the north span is the gap between the code-phase
table and the report buffer (with the register file and ring interface below it), and the south span
is the gap between the two south tables. Horizontal pins are on Metal3 and vertical pins on Metal2,
at least two tracks apart.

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
Metal5 strap leaves the rails beside it without a via stack to TopMetal1. Static IR drop is checked
at sign-off against the limit of 3% per rail.

Routing layers
--------------

Signals route on Metal2 to Metal5, with the cells' own Metal1, and clocks on Metal3 to Metal5.
Supplies use up to TopMetal1. The floorplan check fails on any signal shape above Metal5 and on any
supply shape above TopMetal1.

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
