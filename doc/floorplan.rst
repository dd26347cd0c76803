Floorplan
=========

Pilotfish-RTC is placed as one flat macro with six single-port SRAMs along its north and south
edges and the logic in a band between them. Samples enter on the west edge, reports leave on the
east edge, the register ring and the status outputs use the north edge and the scan pins the south
edge. The halos and the macro rules below are set in ``flow/settings.tcl``, and each
configuration's outline and pins in its own file, ``flow/configs/pilotfish_160.tcl`` for the 16-lane
grade, ``flow/configs/pilotfish_l12.tcl`` for the 12-lane derivative (section 12-lane derivative) and
``flow/configs/pilotfish_rb512.tcl`` for the 512-word report buffer derivative (section of that
name). The floorplan, macro and pin stages apply them. The sections before the derivatives' describe
the 16-lane grade.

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

The macro stage places each macro from the core edges, its neighbours and its own size, and the
floorplan check holds every macro to the same rules: the edges on the core boundary that its corner
names, 20 um east of the candidate list for the code-phase table, and for the dwell store a top edge
one report channel below the report buffer and an east edge 40 um inside the core.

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
(559.44 um), opposite the middle of the core where the trunk of its tree ends. Release 1.0 let the
pin placer place the other ports in their spans. Since release 2.0 every signal pin stands where
release 1.2 placed it, so that the chip's slots for the block stay as they are: the pin stage reads
the name, layer and shape of each pin from ``flow/pins_release_1.2.txt``, written from release
1.2's hand-off LEF by ``scripts/compare_pins.py``, and the read-back compares the new LEF with it. Horizontal pins are on Metal3 and vertical pins on Metal2,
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
at each crossing (``signoff/pilotfish_160.power.toml``, written by ``scripts/power_sources.py`` from the
final DEF).

Clock tree
----------

``clk`` and ``ring_clk`` each get a tree of inverters (sg13g2_inv_4, _8 and _16) below a root buffer
(sg13g2_buf_16). A buffer is two inverters, so a tree of inverters passes half as many cell stages
for the same fanout; its leaf stages took 0.04 to 0.11 ns at the slow corner (run clocktree180_01).
Every clock net drives at most 8 pins, the fanout limit of the cells' Liberty. Leaf clusters span at
most 90 um, so that the leaf wires are short and alike; the registers of each clock gate are clustered apart from the
others'. Every clock net above the registers is routed with the tree builder's non-default rule
(double spacing), which keeps the coupling capacitance of the long upper wires low. The tree
builder's skew bound is 70 ps, under the 0.1167 ns budget at 5.555 ns by what routing adds to its
estimate.

The trunk of ``clk`` is set by the clock-tree step, not left to the tree builder. The step inserts a
buffer (sg13g2_buf_16) beside the ``clk`` pin and another at the branch point, the middle of the box
that holds the clock's sinks (800.9, 572.7 um in this floorplan), joined by one wire, and the
builder then builds the tree below the branch point. Every register's clock path shares the way from
the pin to the middle of the core, so that the part of the tree below the common trunk, which pays
the on-chip variation on both branches of a path, is only what the branch point needs to reach each
register. The unit and lane clock gates sit on the branch net, so the tree reaches them first and
then balances the registers behind them against the free ones. In run signoff180_09 the trunk ends
0.467 ns after the pin and the tree reaches 1.083 ns below it (budget 1.167 ns), with 0.089 ns of
timed skew (budget 0.1167 ns). Left to the builder, one netlist's trunk ended at the first buffer
beside the pin (0.203 ns) with 1.500 ns below it; a tree of buffers below the set trunk reached
1.225 ns (run clocktree180_01).

The memories are left out while the tree is built. Each memory clock pin then joins the net one
step of like polarity (two inverters) above the net that clocks the gate of its capture registers,
or higher where a net has no room under the fanout limit, so that it leads its capture registers by
the gate delay and two inverters. On the capture gate's own net the memories led by only 0.37 to
0.45 ns at the clock step, under the bounds of four macros. This keeps the SRAM read path of the
Memories chapter of the specification within its budget and helps the hold into the SRAM inputs.

The global-route stage estimates the wires from the extraction rules, which put the clock arrivals
within 0.02 ns of the extracted ones apart from an offset common to all registers, and closes the
tree in three steps:

- The read flop of each memory, which drives the capture gate's enable, sits on the net above the
  gate and comes early with it. Each read flop more than 0.03 ns ahead of the mean arrival gets a
  clock buffer (sg13g2_buf_2) of its own.
- Registers behind no clock gate hang on chains of single tree cells. Each leaf of ungated registers
  more than 0.03 ns ahead of the mean gets a buffer (sg13g2_buf_2). Only the two synchronizers of the
  core clock, the reset's and the ring request's, run free: the register file's flags and pins and
  the SRAM wrappers' read flags are gated.
- The builder balances in whole cells, and its registers lay 0.16 to 0.18 ns apart on the extracted
  wires. The tree is evened out: in rounds, the cells on the clock paths of the 40 latest registers
  try one size larger, and those of the 40 earliest one size smaller (sg13g2_inv_2 to _16,
  sg13g2_buf_2 to _16), from the leaf up across the clock gates, short of the trunk. A change stays
  only if the spread between the means of the two tails shrinks and the whole span does not grow.
  In run signoff180_09 17 sizes stayed, and the estimated span went from 0.164 to 0.111 ns.

The period processor's registers stand behind five clock gates. Under a single gate its 827
registers needed four levels of tree below the gate and were the latest of ``clk``. Every clock gate
sits on the branch net, and its registers form a tree of their own below it (Pilotfish-RTC
specification, Release 2.1, Clock gating).

In scan shift both clocks come from the tester in phase. The ring tree is about half as deep as the
core tree, so buffers (sg13g2_buf_2) are added at the ``ring_clk`` root until the two mean arrivals
at the slow corner are within 0.05 ns. Without them, paths from the ring flops into the core missed
hold in scan shift by up to 0.29 ns. The latencies planned before the tree are removed before the
ring tree is balanced, because with them in place the core tree read 0.9 ns early and the ring tree
got no delay.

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

Spare cells
-----------

The block carries clusters of spare cells, so that a later logic fix can be made in the metal
layers alone. Release 1.1 added them to its routed ECO database (``flow/eco_spares.tcl``). Since
release 2.0 the spare stage (``flow/spares.tcl``) adds them right after the scan stitch, ahead of the
clock tree and repair, with the same mix, pattern, names and ties; the differences are given at the
end of this section. Every spare instance is named ``spare_c<cluster>_<kind>_<n>``, such as
``spare_c12_nand2_0``, and its tie nets ``spare_c12_low_0`` and ``spare_c12_high_0``.

Each cluster holds the same thirteen spare cells and the tie cells that hold their inputs:

================  =====  ===========================================================================
Cell              Count  Use in a fix
================  =====  ===========================================================================
sg13g2_inv_1      2      a polarity turned round, or the inverting half of an AND or OR
sg13g2_nand2_1    2      a term gated by one more condition
sg13g2_nor2_1     2      a flag that one more event sets or clears
sg13g2_a21o_1     1      one more product term in an enable (A1 and A2, or B1)
sg13g2_o21ai_1    1      a qualified OR, inverted; the kit has no non-inverting o21a
sg13g2_xor2_1     1      a bit of a compare, or a polarity that another signal selects
sg13g2_mux2_1     1      a choice between two sources, or a register that holds its value
sg13g2_buf_2      1      a net that a fix makes longer or loads more
sg13g2_sdfrbpq_1  2      a missing state or pipeline bit
sg13g2_tiehi      1      RESET_B of both flops
sg13g2_tielo      4      every other input
================  =====  ===========================================================================

The mix covers the control fixes that are most common late in a project: an inverted select, a
missed condition in an enable, a choice between two sources and a missing register. The two NAND2,
two NOR2 and two inverters between them give any two-input AND or OR in either polarity. The flop is
the design's own register, the scan flop with asynchronous reset that 7,001 of the 7,073 registers
use, so that a new bit resets like its neighbours and can join a scan chain by metal alone.

Every input is tied inside its cluster: RESET_B is held high, so the reset is inactive, and every
other input is held low, which holds the flops' clocks low and their scan enables inactive. The
outputs are left open. A tie cell drives at most 8 pins, the fanout limit of the cells' Liberty that
sign-off applies to every net, so a cluster has one tiehi (2 pins) and four tielo (8, 8, 8 and 6 pins)
rather than a single pair.

Pattern
~~~~~~~

The core is divided into equal tiles of about 200 um, 8 columns by 6 rows of 208.14 x 185.22 um, and
each tile gets one cluster at its centre. A centre inside a keep-out moves to the nearest free point
of its tile, a point with open rows beside it. A tile that a macro and its halo cover whole gets no
cluster. The keep-outs are the macro halos, the partial blockage at the mouth of the report
channel, and the port buffers' rows and columns along the die edges with 10 um around them. The
strips between the macros' halos and the next tile centre therefore keep their clusters, which puts
clusters in the report channel and in the rows under the north macros.

The cells of a cluster are placed one by one, widest first, in the free sites nearest the point, on
the rows and on the site grid, and no cell of the design is moved. Where the rows near a point are too
full to hold the whole cluster within 25 um of it, the point moves in 10 um steps, up to 60 um along
each axis, to the nearest place that does.

The figures of this section are those of the spare stage on the ECO's database (run signoff_07),
printed in the SPARES lines of its log. There, 23 of the 48 clusters moved for room, most of them by
10 to 30 um. The two in the crowded rows below the crossroad and below the dwell store moved by 70
and 90 um.

Any point of a tile is within (208.14 + 185.22) / 2 = 196.7 um of the tile's centre, measured along
x and y, which bounds the wire from a register to its nearest cluster. Because the moves loosen that
bound, the stage measures the distance on the database, from each register's centre to the centre of
the nearest cluster. The worst of the 7,105 registers is 195.4 um away
(``gen_lane[7].u_lane.acc_early_i[5]``).

=================================================  =====================================
Clusters                                           48
Spare cells, ties included                         864 (18 a cluster)
Share of the 35,340 standard cells before them     2.44%, filler cells not counted
Area added                                         12,802 um2 (267 um2 a cluster)
Cells and macros over the core                     58.95% before, 59.64% after
Standard cells over the rows (1,472,939 um2)       49.35% before, 50.22% after
=================================================  =====================================

The spare cells are FIXED and dont_touch, and so are their tie nets, which keeps them out of the
later repairs. On the spare database, repair_design, repair_timing, repair_tie_fanout and
detailed_placement left every spare cell where it was with the same connections, and an incremental
route then wired the tie nets with no violation. The tree builder stops on a dont_touch flop,
which is why spares are usually added ahead of the clock tree. Here the tree is already
built, so the flag does no harm. A stage that locks the design's cells around a placement and sets
them PLACED afterwards must leave the ``spare_`` cells out, because a PLACED spare could then be
moved.

In the release 2.0 flow the port buffers do not exist yet when the spares go in, so the room near
the ports is kept from the pin places: each edge's pin span with 10 um either side and 15 um into
the core. The rows at 6.25 ns are fuller, so a cluster may spread over 40 um of its point before the
point moves, in steps of 5 um. With 25 um and steps of 10 um the cluster of the tile over the
register file moved 60 um south, and a register of the register file lay 198.8 um from its nearest
cluster, over the tile bound. The spare flops take no clock and stay off the scan chains, so the
tree builder and the scan checks pass them over.

The free sites around a point are uneven, so a cluster's centre can sit several microns off its
point, which the tile bound does not allow for. Since release 2.1 each cluster is placed a second
time around its point moved against that offset, and the placement whose centre lies nearer is kept.
On the first release 2.1 layout a lane register had lain 197.6 um from its nearest cluster; with the
second placement it lay 196.3 um away.

The ECO's sign-off compares the clock tree with release 1.0's, and counts each spare flop as a new
sink; the spare flops are therefore named in its frozen exceptions.

The hand-off carries a map of the spare cells, one line a cell with its master, cluster and place,
written from the final DEF by ``scripts/spare_map.py``.

Using a spare
~~~~~~~~~~~~~

A fix takes its cells from the cluster that has them nearest to the pins
that it joins (the sum of the Manhattan distances to the load and the
sources), by the spare map. Release 1.2 was the first fix made so, by
``flow/respin_route.tcl`` on the routed and filled release-1.1 database:

1. The metal fill on Metal1 to Metal5 is taken out of the database first,
   since the router treats it as an obstruction. TopMetal1 keeps its fill.
2. The router's incremental window is opened (``global_route
   -start_incremental``) before any connection changes.
3. The dont_touch flag is cleared on each spare cell that the fix uses,
   which then stays a logic cell, and on the tie net of each input that it
   uses. The database refuses to disconnect a pin of a dont_touch cell or
   net.
4. Each input that the fix uses is disconnected from its tie net, and the
   tie net gets its flag back. The tie cell stays, with one pin fewer. A
   fix that needs a constant takes it from the same cluster's ties, never
   beyond 8 pins on one tie. The tiehi has room for six more, the last
   tielo for two.
5. The inputs and the output are connected to the design's nets. A flop's
   CLK joins a leaf net of the clock tree that drives fewer than 8 pins,
   its RESET_B the reset net of its neighbours, and its SCE and SCD the
   ``scan_en`` tree and its chain, if the fix puts it in one.
6. The wires of every net whose pins changed are destroyed, the tie nets
   and the net that a load pin left included, the window is closed, and
   the detailed router routes them. Antennas are checked but not repaired,
   because a diode would be a new cell: a violation stops the stage.
7. The fill is made anew on Metal1 to Metal5.

The database net names escape the brackets of a bus bit
(``u_reg_file.irq_status\[1\]``), and the stage finds a net by either
form. ``scripts/spare_map.py`` leaves a used spare out of the map, as one
that shares a net with a cell outside its cluster.

Such a fix changes the wiring on Metal2 to Metal5, the vias Via1 to Via4,
the fill on Metal1 to Metal5, and the cells' Metal1 only where a new Via1
lands on a pin. The wells, Activ, GatPoly, the implants, Cont, TopVia1,
TopMetal1 with its straps and fill, TopVia2 and TopMetal2 stay as they
are. The masks that release 1.2 changed, by a per-layer XOR of the two
GDS files, are listed in the README.

Metal fill
----------

The block carries its own metal fill on Metal1 to Metal5 and TopMetal1, so that the chip's fill is
kept off those layers over the block. TopMetal2 is left to the chip. The fill stays inside the core,
so that the core margin keeps it clear of the wires that the chip brings to the block's edge, and the
long side of each shape runs along the layer's routing direction. The DEF carries the fill in its
FILLS section, and the GDS writer draws it into the top cell of the GDS, where sign-off accepts
fill, on datatype 22 of each layer.

Since release 2.0 the final stage draws the fill on every filled layer (``flow/fill.tcl`` with the
rules of ``flow/fill.json``), after the filler cells, and ``flow/gds.py`` takes it into the GDS.
The shapes, spaces and clock keep-off are those of release 1.2 below, and TopMetal1 takes release
1.1's 10 by 5 um shapes. The stage stops on the same faults, and on any violation that the router's
own check finds after the fill and not before. Release 1.2 made the fill on Metal1 to Metal5 anew
(``refill_metal`` in ``flow/respin_fill.tcl``), down to the kit's least shape and space. TopMetal1 keeps the fill of release 1.1 exactly, since
TopVia1 and TopMetal1 are not part of the respin's masks. ``density_fill`` runs twice: first with the
shapes of ``flow/respin_fill.json``, largest first, then with single squares of 1 um at 0.42 um in
what the first pass left open. It adds to the fill that is there and keeps its space from it. The
stage stops if a shape lies outside 1 to 5 um, off the 5 nm grid or outside the die, if two fill
shapes stand closer than 0.42 um, if fill enters the clock keep-off, if fill lies on another layer,
or if TopMetal1's fill differs from release 1.1's.

==========  ===============================================  ===========  ============
Layer       Shapes, um (first pass, then 1 by 1)             Space to     Space to
                                                             fill (um)    metal (um)
==========  ===============================================  ===========  ============
Metal1      5x5, 5x3, 5x2, 5x1, 3x1, 2x1, 1x1                0.42         0.42
Metal2      as Metal1                                        0.42         0.42
Metal3      the same, turned along the vertical direction    0.42         0.42
Metal4      as Metal1                                        0.42         0.42
Metal5      as Metal3                                        0.42         0.42
TopMetal1   10 by 5 (release 1.1)                            3.0          4.9
==========  ===============================================  ===========  ============

The shapes and spaces lie within the kit's fill rules: MFil.a1 and a2 (1.00 to 5.00 um), MFil.b
(0.42 um between fill), MFil.c (0.42 um to other metal) and MFil.d (1.0 um to TRANS, which the block
does not draw). ``density_fill`` pairs the n-th width of a rule with the n-th height, so the rules
list each shape in full. The release 1.1 rules gave three widths and one height, and so drew only
shapes of 5 by 2 um there.

Fill beside a clock wire, or over it, slows the clock tree. With no keep-off the fill at the kit's
minimums took the ``clk`` insertion to 1.666 ns, over its budget of 1.643 ns, and with a keep-off
of the footprint alone to 1.656 ns. Fill therefore keeps ``respin_clock_fill_space`` (1.0 um) from
clock wires on Metal3 to Metal5 and keeps off their footprint on the layer above, as in release 1.1.
That costs 1.3 points of density on Metal3, 4.6 on Metal4 and 5.3 on Metal5, and holds the insertion
at 1.622 ns, 18 ps above the layout without fill on Metal1 to Metal5 (1.604 ns), with a skew of
0.146 ns against 0.164 ns. A keep-off of 2.0 um gave 1.615 ns for two more points on each layer.
The vias and the Metal2 stubs down to the sinks are left out of the keep-off: keeping fill off them
cost 3.8 points on Metal2 and gained 1 ps. These trials ran on copies of the release 1.1 database
(run respin_01).

The density of the release 1.2 layout was measured over the die outline (layer 189/4) by
``scripts/density.py`` (run signoff_09). Windows are 800 um square at steps of 400 um, with one more
row and column flush with the top and right edges, as the kit's deck places them. Without fill the
layers lie at about 28% (Metal1) and 10 to 17% (Metal2 to Metal5 and TopMetal1).

==========  ================  =====================  ==========  ===========  =====================
Layer       Outline           Global bound (rule)    Lowest      Highest      Window bounds (rule)
            (release 1.1)                            window      window
==========  ================  =====================  ==========  ===========  =====================
Metal1      45.4% (43.6%)     35 to 60% (M1.j, k)    45.3%       45.8%        25 to 75% (M1Fil.h, k)
Metal2      41.2% (28.6%)     35 to 60% (M2.j, k)    38.2%       42.1%        25 to 75% (M2Fil.h, k)
Metal3      38.4% (30.6%)     35 to 60% (M3.j, k)    35.1%       38.8%        25 to 75% (M3Fil.h, k)
Metal4      43.5% (32.9%)     35 to 60% (M4.j, k)    37.9%       43.4%        25 to 75% (M4Fil.h, k)
Metal5      50.2% (37.3%)     35 to 60% (M5.j, k)    43.4%       50.8%        25 to 75% (M5Fil.h, k)
TopMetal1   32.9% (32.9%)     25 to 70% (TM1.c, d)   none        none         none
TopMetal2   0%                25 to 70% (TM2.c, d)   none        none         filled by the chip
==========  ================  =====================  ==========  ===========  =====================

Every layer of the block meets the kit's global and windowed bounds over its own outline. Sign-off
runs the kit's deck without its density rules, which judge a whole chip.

12-lane derivative
------------------

The derivative ``pilotfish_l12`` (``make l12-TARGET``) runs the same stages with its own outline,
pins, crossroad density and grid rule (``flow/configs/pilotfish_l12.tcl``). Everything else in this
chapter holds for it as written. Release 3.0 froze it on a wider outline; release 3.1 puts it on the
3:2 outline at 56%.

Outline
~~~~~~~

The outline is sized as the 16-lane grade's was:

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells after synthesis (26,519 cells)  491,222
Scan flops in place of 6,085 flops             88,325
Hold padding at the SRAM inputs                10,500
Macros (six SRAMs)                             363,954
Total                                          954,001
=============================================  ==============

954,001 um2 at 56% asks for 1,703,573 um2, a core of 1,598.88 x 1,065.96 um at 3:2 in whole sites
and rows:

=============================  ==============================================================
Core                           1,598.88 x 1,065.96 um (3,331 sites x 282 rows)
Core area                      1,704,342 um2
Die                            1,608.48 x 1,073.52 um (aspect ratio 1.498)
Die area                       1,726,736 um2 (limit 1,730,000)
Starting utilization           56.0% (floorplan check, held to 56% within half a point)
Routed utilization             60.5% of the core, cells and macros (sign-off, run signoff_15)
=============================  ==============================================================

Release 3.0 (runs outline_01 and outline_02) first tried this outline, found that global routing
overflowed at the crossroad west of the report channel's mouth at every cell density, and froze an
outline 41.76 um wider (1,650.24 x 1,073.52 um, 1,771,566 um2, 54.5%). The cause and its cure are
in the next two sections; the wider outline is no longer built.

Macros
~~~~~~

The macros keep their corners, edges, orientations and the rules of the 16-lane grade:

================  ===============================  ===============  ======  ============================
Instance          Macro                            Place (um)       Orient  Rule
================  ===============================  ===============  ======  ============================
u_cand_list       RM_IHPSG13_1P_256x32_c2_bm_bist  4.80, 950.96     R0      north-west corner
u_code_table      RM_IHPSG13_1P_256x16_c2_bm_bist  441.44, 950.96   R0      20 um east of u_cand_list
u_report_buf      RM_IHPSG13_1P_256x64_c2_bm_bist  819.20, 950.96   R0      north-east corner, flush
u_dwell_store     RM_IHPSG13_1P_64x64_c2_bm_bist   779.20, 786.60   R0      100 um below u_report_buf,
                                                                            40 um off the east edge
u_hyp_table       RM_IHPSG13_1P_256x64_c2_bm_bist  4.80, 3.78       MX      south-west corner
u_trig_table      RM_IHPSG13_1P_256x32_c2_bm_bist  1187.04, 3.78    MX      south-east corner
================  ===============================  ===============  ======  ============================

The halos, the report channel and the rule for narrow gaps are the 16-lane grade's. The 40 um strip
east of the dwell store stays: a dwell store flush with the east edge overflowed at both of its ends
(run route_01), and moving it east only moves width from one end to the other.

Crossroad
~~~~~~~~~

The dwell store closes Metal1 to Metal4 over 784.48 um, so every vertical wire between the report
channel and the south of the core passes one of its two ends: the crossroad at its west end, or the
40 um strip at the east edge, which the narrow-gap rule keeps for wires alone. The register file's
paths to all six memories, the report buffer's write data and the scan links cross there, and none
of them scale with ``LANES``. On the 3:2 outline the crossroad runs from 688.24 to 769.20 um across
and from 766.60 to 930.96 um up, 80.96 um wide between the halos against 147 um at 16 lanes, and two
of the TopMetal1 straps pass through it: VSS at 721.0 to 725.0 um and VDD at 758.8 to 762.8 um.

With a via stack from each strap to every rail of its net, the last overflowing gcell edge of run
outline_01, (756.0, 842.4) to (763.2, 849.6), had 8 tracks of vertical capacity against 21 beside it.
Cell density in the crossroad moved the overflow by a few tracks and never cleared it, because the
blockage was the grid and the macro ends, not the cells. Release 3.1 leaves those stacks out (next
section). At a crossroad density of 45%, global routing then ends without overflow after the first
route and after the repairs, and the tightest area, at the dwell store's north-west corner, (763.2,
849.6) to (792.0, 878.4), is at 99% of what detailed routing can fill, against release 3.0's 101%
(run outline_03). At 55% one horizontal edge at the same corner stayed one track over its adjusted
capacity, so the derivative holds the crossroad to 45%. The two edges on the dwell store's west side
at x 777.6 um, which overflowed at 35% in run outline_01 and lie 15 um or more from any strap, did
not overflow.

Grid
~~~~

The derivative keeps the grid of the 16-lane grade, TopMetal1 straps of each net every 75.6 um and
Metal5 straps over the SRAMs, with one change: in the regions that ``stack_free_regions`` names, the
grid stage removes the via stacks from the rails to TopMetal1 wherever every point of each rail
stays within ``rail_feed_reach`` of a remaining stack of its own net. A rail with no stack outside
the regions keeps its own. The derivative names one region, the crossroad, which the grid stage finds
from the macro halos in the layout (the same procedure gives the macro stage its density blockage).
The Metal5 straps and their via stacks over the SRAMs stay, because the SRAMs' own supply pins are on
Metal4. The 16-lane grade names no region, and its final DEF is unchanged.

The bound follows from the IR budget. The block takes at most 1% of the supply per rail at full-load
power, and the chip's own grid the rest of the 3% limit. A Metal1 rail is 0.44 um wide at 0.135 ohm a
square, 0.307 ohm/um. At full load the cells draw 35.6 mW (own power check, run signoff_15), 29.7 mA at 1.2 V,
over about 1.33 mm2 of rows, 3.78 um high, so a rail carries about 84 nA per um on average; a rail fed from
one end over a length L drops r i L^2 / 2. With twice the average current for the densest logic, a
rail of 250 um fed from one side drops 1.6 mV, 0.14% of the supply, leaving most of the 1% to the
straps and stacks, and ``rail_feed_reach`` is set to 250 um. In the crossroad the grid stage left out
44 stacks, 22 of each net, and no rail kept its own; the farthest rail point from a stack is
129.72 um, in the dwell store's band, where the rails are now fed from the west alone (0.44 mV or
0.04% at full load by the same arithmetic). The rails at the core's west edge already reached 75.6 um from
the first strap. ``make l12-stack-rule-check`` runs the grid stage with bounds of 100 um, where the
stacks of 9 rails stay, and 60 um, which stops the layout.

Sign-off's IR check measures the drop at the workload run's power, and static drop is linear in
current, so the block's share at full load is the measured figure times the ratio of full-load to
workload cell power. Run signoff_15 measured VDD 0.0653% (0.783 mV, at the clock root buffer by the
west edge) and VSS 0.0384% (0.461 mV, in lane 9). The workload's cells drew 23.11 mW of its 24.83 mW
and the own power check gives 35.62 mW at full load, a ratio of 1.54, so at full load the block drops
about 0.10% on VDD and 0.06% on VSS, a tenth of its 1% and about a thirtieth of the 3% limit. The
worst points are not in the crossroad. Release 3.0 measured 0.049% at the workload's power.

Pins
~~~~

Every signal pin keeps release 1.2's edge and its order along the edge. The pin stage reads both
from ``flow/pins_release_1.2.txt`` and moves each edge's pins from their span on release 1.2's
outline into the span that the same rule gives here, at least two tracks apart:

=====  =================================================  =====================  =====================
Edge   Rule                                               Span (um)              Release 1.2 (um)
=====  =================================================  =====================  =====================
West   moved with the middle of the edge, where ``clk``   357.32 to 657.32       380 to 680
       stands (536.76 um)
East   mouth of the report channel                        860.96 to 940.96       906.32 to 986.32
North  gap between the code-phase table and the report    688.24 to 809.20       688.24 to 875.44
       buffer
South  gap between the two south tables                   799.28 to 1,177.04     799.28 to 1,243.28
=====  =================================================  =====================  =====================

The feed points of the static IR check are written from the derivative's final DEF by
``scripts/power_sources.py`` into ``signoff/pilotfish_l12.power.toml``.

Spare cells
~~~~~~~~~~~

The spare stage runs unchanged, 48 clusters of the same mix in 8 columns by 6 rows of tiles, because
the specification sizes spares by their reach (Release 3.0, Targets). On the derivative's core the
tiles are 199.86 x 177.66 um, so no point of a tile lies more than 188.8 um from its centre. The
figures are those of the spare stage of run signoff_15:

=================================================  ============================================
Clusters                                           48, six moved 5 to 30 um for room
Spare cells, ties included                         864 (18 a cluster)
Share of the 29,535 standard cells before them     2.93%
Area added                                         12,802 um2
Worst register from the nearest cluster            186.8 um, ``u_period_proc.cycle[1]`` (bound 188.8)
=================================================  ============================================

``make pictures-spares`` draws the clusters over the outline, the macros and the tiles from the spare
map of the final DEF.

512-word report buffer derivative
---------------------------------

The derivative ``pilotfish_rb512`` (``make rb512-TARGET``) is the 16-lane grade with the report
buffer on RM_IHPSG13_1P_512x64_c2_bm_bist, which is 784.48 x 191.34 um, 72.56 um taller than the
256x64 macro. It runs the same stages with its own outline, pins and crossroad density
(``flow/configs/pilotfish_rb512.tcl``), which adds the macro's views after those of the shared
memories with ``add_sram_master``. Everything else in this chapter holds for it as written.

Outline
~~~~~~~

The outline is sized as the other grades' were, from the first synthesis of the derivative:

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells after synthesis (29,763 cells)  555,698
Scan flops in place of 6,916 flops             100,387
Hold padding at the SRAM inputs                10,500
Macros (six SRAMs)                             420,876
Total                                          1,087,461
=============================================  ==============

1,087,461 um2 at 56% asks for 1,941,895 um2, a core of 1,706.7 x 1,137.8 um at 3:2. Rounded up to
whole sites and rows (3,556 x 301) it gives a die of 1,965,938 um2, over the limit of 1,965,000 um2.
The core is therefore the largest one near 3:2 under the limit, in whole sites and an even number
of rows. With an odd number of rows the middle of the west edge, where ``clk`` stands, falls between
two Metal3 tracks, because half the die height is 3.78 um plus 1.89 um (4.5 tracks) a row.

=============================  ==============================================================
Core                           1,711.68 x 1,134.00 um (3,566 sites x 300 rows)
Core area                      1,941,045 um2
Die                            1,721.28 x 1,141.56 um (aspect ratio 1.508)
Die area                       1,964,944 um2 (limit 1,965,000)
Starting utilization           56.0% (floorplan check, held to 56% within half a point)
Routed utilization             60.6% of the core, cells and macros (final DEF)
=============================  ==============================================================

Macros
~~~~~~

The macros keep the corners, edges, orientations and rules of the 16-lane grade. The macro stage
places each one from the core edges and its own size, so the dwell store follows the taller report
buffer down and the report channel keeps its 100 um:

================  ===============================  ===============  ======  ============================
Instance          Macro                            Place (um)       Orient  Rule
================  ===============================  ===============  ======  ============================
u_cand_list       RM_IHPSG13_1P_256x32_c2_bm_bist  4.80, 1,019.00   R0      north-west corner
u_code_table      RM_IHPSG13_1P_256x16_c2_bm_bist  441.44, 1,019.00 R0      20 um east of u_cand_list
u_report_buf      RM_IHPSG13_1P_512x64_c2_bm_bist  932.00, 946.44   R0      north-east corner, flush
u_dwell_store     RM_IHPSG13_1P_64x64_c2_bm_bist   892.00, 782.08   R0      100 um below u_report_buf,
                                                                            40 um off the east edge
u_hyp_table       RM_IHPSG13_1P_256x64_c2_bm_bist  4.80, 3.78       MX      south-west corner
u_trig_table      RM_IHPSG13_1P_256x32_c2_bm_bist  1,299.84, 3.78   MX      south-east corner
================  ===============================  ===============  ======  ============================

The halos, the report channel and the rule for narrow gaps are the 16-lane grade's. The report
channel runs from 846.44 to 946.44 um up, and the m_axis pins stand at its mouth.

Crossroad
~~~~~~~~~

The crossroad, found from the macro halos, runs from 688.24 to 882.00 um across (193.76 um against
147 um at 16 lanes) and from 762.08 to 999.00 um up. Its top is the code-phase table's halo, which
now lies 52.56 um above the report buffer's, so a strip 40 um wide (882.00 to 922.00 um) is left
between the crossroad and the report buffer's halo, from the report channel up to 999.00 um.

The crossroad holds no cells at any partial density: the global placer puts some there, and the
legalizer moves every one of them out to the nearest free rows. At the 16-lane grade's 55%, on the
first outline tried, 739 cells lay in the crossroad after global placement and none after
legalization, and the strip filled to 97% of its area (run outline_rb512_01). Global routing then
overflowed in the strip and, on the frozen outline, along the crossroad's west edge, with hot spots
of 108% and 111% (runs outline_rb512_01 and outline_rb512_02).
The derivative holds the crossroad to 0%, a blockage that global placement sees too. The cells then
spread at the placer's target density, the strip holds 58%, and global routing ends without
overflow after the first route and after the repairs, with the tightest area, (806.4, 662.4) to
(835.2, 691.2), at 95% of what detailed routing can fill, against 106% for the 16-lane grade.

Grid
~~~~

The derivative keeps the 16-lane grade's grid and names no region for ``stack_free_regions``. On the
frozen outline global routing needed no via stacks left out (run outline_rb512_02).

Pins
~~~~

Every signal pin keeps release 1.2's edge and its order along the edge, in the spans that the rule
of the 12-lane derivative gives on this outline, at least two tracks apart:

=====  =================================================  =====================  =====================
Edge   Rule                                               Span (um)              Release 1.2 (um)
=====  =================================================  =====================  =====================
West   moved with the middle of the edge, where ``clk``   391.34 to 691.34       380 to 680
       stands (570.78 um)
East   mouth of the report channel                        856.44 to 936.44       906.32 to 986.32
North  gap between the code-phase table and the report    688.24 to 922.00       688.24 to 875.44
       buffer
South  gap between the two south tables                   799.28 to 1,289.84     799.28 to 1,243.28
=====  =================================================  =====================  =====================

The feed points of the static IR check are written from the derivative's final DEF by
``scripts/power_sources.py`` into ``signoff/pilotfish_rb512.power.toml``.

Spare cells
~~~~~~~~~~~

The spare stage runs unchanged on tiles of 213.96 x 189.00 um. The report buffer and its halo cover
the three tiles of the top row east of 1,074.60 um whole, so those tiles get no cluster. The figures
are those of the spare stage of the frozen layout:

=================================================  ============================================
Clusters                                           45
Spare cells, ties included                         810 (18 a cluster)
Share of the 33,170 standard cells before them     2.44%
Area added                                         12,002 um2
Worst register from the nearest cluster            198.5 um, ``gen_lane[0].u_lane.result[20]``
                                                   (bound 201.5)
=================================================  ============================================
