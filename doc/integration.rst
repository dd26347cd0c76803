Pilotfish-RTC integration
=========================

Pilotfish-RTC is the range-tracking correlator of one receive channel. It is delivered as one flat
hard macro, ``pilotfish``, on IHP SG13G2, and in release 2.1 it runs its core clock ``clk`` at
160 MHz. It also has a 20 MHz register-ring clock ``ring_clk``, six of the kit's single-port SRAMs
and eight scan chains. The chip places four copies, one for each receive channel, and every copy is
the same GDS with the same views.

Release 2.1 is the 160 MHz grade of release 2.0 at lower power, with more clock gating and a
different accumulation in its RTL and a new layout. Its release commit is 4f3934a. Release 2.0 was
a new implementation, from RTL to GDS, of the function of release 1.2, which ran ``clk`` at
140 MHz, with the logic of releases 1.1 and 1.2 in its RTL and the spare cells and metal fill made
by the flow itself. Release 1.2 was a metal-only respin of release 1.1, which had added report
interrupt coalescing, spare cells and metal fill to release 1.0 by an ECO. Release 2.0 is rebuilt
and signed off from its release commit c6e7258 by ``make release-2.0``, and the 140 MHz releases
from theirs, 0f30438, by ``make release-1.2``.

The figures in this chapter come from the routed layout of release 2.1, which passed the whole
sign-off of its 160 MHz configuration in run signoff_13 (SIGNOFF PASS, 29 checks passed), and from
the project's own checks of that run, unless a table names another source. Its views were written
and read back from the same build in run handoff_07, and its release run is release_06. Where a
release 2.0 figure helps the chip, it is given beside the new one with its run, signoff_12 or
handoff_06.

Ports, registers and the report format are specified in Pilotfish-RTC interface, and the derivation
of the outline, macros and grid is in Floorplan. The register map is that of release 1.2, and the
function at the ports is release 1.2's cycle for cycle, and so release 2.0's. The port comparison
of the release 2.1 RTL with that of release 1.2 showed this over all 16 of its runs in signoff_13
(12 bench runs, 2 long cases and 2 directed runs). CAPABILITY still reads version 0x02, as in
releases 1.1 to 2.0, and the chip's own revision identifies release 2.1. Software still writes 1
only to the IRQ_STATUS bits that it read as set.

Release 3.0 adds a 12-lane derivative, ``pilotfish_l12``, built from the same tree, with release
commit 5f7e3f6. Its figures are in the section 12-lane derivative, and the rest of this chapter up
to that section is release 2.1's. Its module, LEF macro, Liberty cell and GDS
top are also named ``pilotfish``, and its views carry ``l12`` in their folder and file names. A chip
that uses both grades keeps the two in separate libraries and never reads both into one session,
since both define ``pilotfish``. The derivative has its own, smaller outline with the same pins in
the same order along the same edges (Floorplan, 12-lane derivative), and its CAPABILITY reads
0x5046_020C. Release 4.0 adds a third grade, the 512-word report buffer derivative
``pilotfish_rb512``, which also defines ``pilotfish`` and whose figures follow those of the 12-lane
derivative in a section of their own (512-word report buffer derivative).

The outline, every signal pin with its name, layer, edge and place, the six SRAMs, the supply grid
and the supply pins are those of releases 1.2 and 2.0, so a chip floorplanned for release 2.0 takes
release 2.1 in the same place. The clocks, the scan chains' ports, the port delays and the
constraint files are release 2.0's. The chip must take anew the views, the clock arrival that its
own tree is balanced to (Clocks), the offsets allowed between the clocks in scan shift (Scan-shift
phase), the chain lengths (Scan) and the power figures (Power).

Views
-----

``make handoff`` writes the views of the routed macro into ``build/handoff``. It takes them from the
signed-off database as it stands and rebuilds nothing, so it stops if any file of the final stage is
missing. The layout tool's log of each session is kept in ``logs``.

==========================  ============  ==========================================================
File                        Size (bytes)  Content
==========================  ============  ==========================================================
pilotfish.gds               74,390,178    layout, with the cells and SRAMs merged in
pilotfish.lef               64,810        abstract: outline, signal pins, VDD and VSS, obstructions
pilotfish_slow.lib          364,975       timing model at slow_1p08V_125C (library ``pilotfish_slow``)
pilotfish_fast.lib          365,274       timing model at fast_1p32V_m40C (library ``pilotfish_fast``)
pilotfish.v                 7,118,348     netlist with the scan chains stitched
pilotfish_chains.txt        263           scan-in port, scan-out port and length of each chain
pilotfish_spares.txt        64,139        master, cluster and place of each unused spare cell
pilotfish_slow.spef         56,286,694    parasitics at the slow corner (maximum capacitance)
pilotfish_typical.spef      56,286,691    parasitics at the typical corner
pilotfish_fast.spef         56,286,694    parasitics at the fast corner (minimum capacitance)
pilotfish_func.sdc          3,774         constraints of functional mode, flat
pilotfish_shift.sdc         1,932         constraints of scan shift, flat
==========================  ============  ==========================================================

The sizes are those of the views of run handoff_07.

The abstract has the 120 signal pins on the layers of the pin table below, and VDD and VSS as the
TopMetal1 straps. Metal1 to TopMetal1 are obstructed over the whole outline, less a notch at each
signal pin that is one spacing of its layer wider than the pin along the edge, and less the VDD and
VSS pin shapes on TopMetal1. The layout tool's own obstructions follow the block's wiring and leave
parts of each layer open between its shapes, so they are replaced when the abstract is written. The
read-back of handoff_07 found no open area on Metal1 to TopMetal1 outside the pin notches.

Each timing model is written in a session that holds only its own corner, so that neither view
takes delays from the other. The models are written from the clock definitions alone, without port
delays, driving cells, case analysis or the reset exceptions. Every input therefore has a setup and
a hold arc against ``clk`` or ``ring_clk`` (the resets, ``scan_en`` and ``test_mode`` included), every
output has a clock-to-output arc, and one model serves both modes. The setup and hold arcs include
the block's clock tree and its derates of 0.95 and 1.05. The clock-to-output arcs include the tree
but no derate, and take the chip's derates like any cell. The clock pins carry the tree's least and
greatest insertion delay as clock tree path arcs. The SRAMs are timed by the kit's Liberty views,
which are characterized and not estimated.

``pilotfish_chains.txt`` begins with the line ``# chain scan_in scan_out flops`` and then has one line
for each chain, such as ``3 scan_in[3] scan_out[3] 855``. The flops are counted from the scan input
to the scan output, which is the number of shift cycles. The lockup latch ahead of the ``ring_clk``
flops is not counted, since it adds no shift cycle.

``pilotfish_spares.txt`` lists the spare cells that a later fix in the metal layers can use
(Floorplan, Spare cells). After a comment line and a header it has one line for each cell, with its
instance, master, cluster and lower-left corner in um. The flow places the spares itself, ahead of
the clock tree, and release 2.1 uses none of them, since the fix of release 1.2 is part of its RTL.
The map therefore holds all 864 cells of the 48 clusters, ties included.

Each constraint file is complete in itself and sources no other file. The clocks are defined on the
block's clock pins. The port delays count from virtual clocks, ``clk_io`` and ``ring_clk_io``, which
stand for the chip's registers on the other side of the ports. The chip gives them the latency of
its own tree at those registers at each corner, early and late, which is the arrival that the
block's registers are balanced to. The functional file sets ``scan_en`` and ``test_mode`` to 0, bounds
the crossings between the two clocks and the paths from both resets, and has no hold relation
across them. The shift file runs both clocks at 40 ns in phase and sets ``scan_en`` and ``test_mode``
to 1. Both give every input the driver sg13g2_buf_4 and every output a load of 30 fF.

Note that a model cannot leave its internal clock latency out of a path, and that its arcs cover
both modes. The chip therefore reads the two functional paths that are bounded without clock latency
more pessimistically than the block does. These are the one port path between the two clocks, from
the ``ring_clk`` flops at the tail of chain 3 to ``scan_out[3]``, and ``rst_n``, whose arc also holds
the reset bypass of scan shift. Both are left out of the read-back's port groups.

Antenna data
~~~~~~~~~~~~

Every signal pin of the abstract carries the antenna figures of the block's side of its net, so that
the chip's router can check a net that ends on the block. The figures follow the kit's antenna model
(OXIDE1), which limits the cumulative ratio of metal area to gate area to 200 on Metal1 to TopMetal2
and the ratio of cut area to gate area to 20 on each via layer, and which has no side-area rule.
``make handoff`` computes them from the routed DEF and the kit's cell and SRAM LEF once the abstract
is written. They replace any antenna statement that the layout tool wrote, so the abstract carries
the same figures whichever tool writes it.

.. list-table:: Antenna statements of a signal pin
   :header-rows: 1

   * - Statement
     - Pins
     - Value
   * - ``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``
     - inputs
     - sum of the gate areas of the cell inputs on the port's net, on the layer of the pin
   * - ``ANTENNADIFFAREA``
     - outputs, and any pin whose net holds a diode
     - sum of the diffusion areas of the cell pins on the port's net (the driving cell's output and
       any diode), on the layer of the pin
   * - ``ANTENNAPARTIALMETALAREA``
     - every signal pin
     - metal area of the port's routed net inside the block on each metal layer, wires and via
       pads merged, the pin shape not included
   * - ``ANTENNAPARTIALCUTAREA``
     - every signal pin
     - cut area of the net's vias on each via layer

A cell pin that the kit lists with a gate area at several layers counts once, at its largest entry.
A pin whose net reaches neither a gate nor a driver inside the block gets no gate or diffusion area.
The gate area is given on the layer of the pin. Where the block's wire climbs above that layer before
it reaches the gate, as that of ``clk`` does through Metal5, the chip's check counts the gate from a
lower layer than the one that joins it, which is on the safe side. The abstract
carries no side areas, because the kit has no side-area rule, and no cumulative ratios inside the
block (``ANTENNAMAXAREACAR`` and the like), because these need an antenna analysis of the block's
nets and not their areas alone.

.. list-table:: Antenna figures of the release 2.1 layout, run handoff_07
   :header-rows: 1

   * - Pins
     - Count
     - Area (um2)
     - Cell behind the pin
   * - data and control inputs
     - 32
     - gate 0.3146
     - sg13g2_buf_4
   * - ``clk``
     - 1
     - gate 1.4508
     - sg13g2_buf_16
   * - ``rst_n`` and ``test_mode``
     - 2
     - gate 0.7254
     - sg13g2_buf_8
   * - ``ring_clk``
     - 1
     - gate 0.2132
     - sg13g2_buf_2
   * - outputs
     - 84
     - diffusion 1.4136
     - sg13g2_buf_4

The one change from release 2.0 is ``rst_n``, which now meets a sg13g2_buf_8 in place of a
sg13g2_buf_16, so its gate area is half that of release 2.0 (1.4508 um2). Every one of the 120
signal pins has a figure and metal area. The metal area of a pin, summed over its layers, lies
between 0.95 and 26.54 um2 (2.35 um2 for the median pin) in the LEF of run handoff_07, against 0.95
to 33.46 um2 in release 2.0. The largest is that of ``clk``, with 8.99 um2 of Metal4 and 17.07 um2
of Metal5 on the way to the root buffer, which stands about 75 um east and 40 um north of the pin.
The gate and diffusion areas that the layout tool's own abstract writer gives agree with these at
all 120 pins.

``make handoff-readback`` reads every view back once into ``build/handoff/readback``, and any failure
fails the target. Besides the port timing of the abstract and the checks of the GDS, LEF, models and
scan netlist, it reads back the parasitics, the antenna data and the pin places, and compares the
pins with those of release 1.2.

A scratch top with one copy of the macro and its ports wired straight to the top's is timed from the
LEF and the Liberty of one corner in each session, with the constraint file of each mode, and its
worst port paths are compared with those of the routed block under the same file. The top declares
every bus over its full range, and the read-back stops if any pin of the block is not on the top's
port of its name. The ports fall into eight groups, the inputs and the outputs of each clock at setup
and at hold, read at the slow and the fast corner of both modes. A difference above 0.01 ns in any
of the 32 rows, or a negative slack, fails.

.. list-table:: Port timing read-back of the release 2.1 layout, run handoff_07 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Largest difference, top against block, 8 rows
     - Release 2.0, handoff_06
   * - functional
     - slow
     - 0.0036 (outputs of ``clk``, setup)
     - 0.0038
   * - functional
     - fast
     - 0.0021 (outputs of ``clk``, setup)
     - 0.0023
   * - scan shift
     - slow
     - 0.0037 (outputs of ``clk``, setup)
     - 0.0040
   * - scan shift
     - fast
     - 0.0021 (outputs of ``clk``, setup)
     - 0.0024

The ``ring_clk`` rows differ by 0.0008 ns at most. Every one of the 32 rows was met. The least setup
slack is that of the ``clk`` inputs at the slow corner in functional mode, +0.663 ns on the block
(``m_axis_tready``) and +0.666 ns on the top, and the ``clk`` outputs follow with +0.886 ns on the
block and +0.882 ns on the top (``m_axis_tvalid``). The least hold slack is +0.081 ns on both sides,
on the ``ring_clk`` inputs in scan shift at the fast corner (``ring_rst_n``). The report also gives
each row of the block under the constraints that it was signed off with, for comparison only. These
give +0.588 ns on the ``clk`` inputs and +0.853 ns on the ``clk`` outputs at the slow corner in
functional mode.

Parasitics
~~~~~~~~~~

The hand-off netlist and SPEF are read the way the chip's timing reads them. A fresh session of the
layout tool links ``pilotfish.v`` and reads the SPEF of one corner with the Liberty of that corner
and the constraint file of one mode. Its slacks are compared with those of the routed database with
the flow's own parasitics, in a session of its own under the same constraint file. The virtual
clocks take the routed block's mean clock arrival in both sessions.

==========  ==============================  ===========================  ========================
Corner      Cell Liberty                    SRAM Liberty                 SPEF
==========  ==============================  ===========================  ========================
slow        platform, slow_1p08V_125C       kit, slow_1p08V_125C         pilotfish_slow.spef
typical     platform, typ_1p20V_25C         kit, typ_1p20V_25C           pilotfish_typical.spef
fast        platform, fast_1p32V_m40C       kit, fast_1p32V_m55C         pilotfish_fast.spef
==========  ==============================  ===========================  ========================

Each session gives the number of drivers without parasitics, the worst setup and hold slack of the
block, and the worst setup and hold slack of ten ports, one or two on each interface
(``s_axis_tdata[0]``, ``period_strobe``, ``m_axis_tready``, ``m_axis_tdata[63]``, ``ring_in``,
``ring_out``, ``status[0]``, ``irq``, ``scan_in[0]`` and ``scan_out[0]``). A difference above
0.01 ns in any of the 24 rows of a session, or a missing number, fails.

.. list-table:: Parasitics read-back of the release 2.1 layout, run handoff_07 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Largest difference, 24 rows
   * - functional
     - slow
     - 0.634
     - 0.310
     - 0.0000
   * - functional
     - typical
     - 1.237
     - 0.172
     - 0.0000
   * - functional
     - fast
     - 1.563
     - 0.092
     - 0.0000
   * - scan shift
     - slow
     - 13.969
     - 0.238
     - 0.0000
   * - scan shift
     - typical
     - 15.893
     - 0.148
     - 0.0000
   * - scan shift
     - fast
     - 16.968
     - 0.081
     - 0.0000

These are the flow's own extraction, which counts the metal fill, with the virtual clocks at the
block's mean arrival. The own fill-timing check of signoff_13 reads the same extraction under the
constraints that the block was signed off with, and gives the worst setup and hold slacks below
(ns). Sign-off's extraction leaves the fill out and gives the figures of the README.

==========  ==================  ==================  ==================
Mode        Slow                Typical             Fast
==========  ==================  ==================  ==================
functional  +0.602 / +0.310     +1.198 / +0.172     +1.531 / +0.092
scan shift  +13.908 / +0.163    +15.854 / +0.100    +16.935 / +0.049
==========  ==================  ==================  ==================

624 drivers have no parasitics on either side: the outputs of the 624 spare logic cells and flops
(13 in each cluster), which are left open. The three SPEF files hold the same values and differ
only in ``*C_UNIT``, which is 1.12 PF in the slow file, 1 PF in the typical file and 0.88 PF
in the fast file. This is how the flow applies its capacitance scale by corner, so a reader that
takes the unit without its factor times every corner at nominal capacitance. OpenSTA (OpenROAD
26Q2) applies the factor, and agreed with the layout tool's slacks on the netlist side of an
earlier release. It was not run on the views of release 2.0 or 2.1, whose SPEF files carry the
same three units.

Antenna data read-back
~~~~~~~~~~~~~~~~~~~~~~

The antenna data is read back on a scratch top that holds one copy of the block and one wire on
Metal3 from a pin of the top into ``s_axis_tvalid``. The wire is twice as long as the rule allows
with the pin's gate area, 629.54 um for 0.3146 um2, and the checker reads a cumulative ratio of
405.8 against 200 in handoff_07, the block's partial metal included. Three outcomes must occur, and
any other fails.

=================================  ==================================  ===========================
Session                            Must give                           release 2.1, handoff_07
=================================  ==================================  ===========================
hand-off LEF, ``check_antennas``   a violation                         1 violation
``repair_antennas`` with           a diode, then no violation after    1 diode (sg13g2_antennanp),
sg13g2_antennanp, routing, then    routing                             then 0 violations
``check_antennas``
copy of the LEF without antenna    no violation, without repair        0 violations
statements, ``check_antennas``
=================================  ==================================  ===========================

Pin places
~~~~~~~~~~

The pins of the LEF are checked against the pin table and pin rules of Floorplan, Pins. Every
signal pin must be a port of the table and lie on the edge of its row, on Metal3 on the west and
east edges and Metal2 on the north and south edges, with its centre inside the span of its edge.
``clk`` must lie at the middle of the west edge, half the die height (559.44 um), and the figure in
the text must agree with that. Neighbouring pins on an edge must be at least two tracks apart,
0.84 um on Metal3 and 0.96 um on Metal2. All 120 pins passed in run handoff_07.

=====  ====  ==========================  ===================
Edge   Pins  Centres (um)                Closest neighbours
=====  ====  ==========================  ===================
West   20    467.04 to 679.56            0.84 um
East   67    909.72 to 965.16            0.84 um
North  15    688.32 to 872.64            1.92 um
South  18    799.68 to 1,243.20          0.96 um
=====  ====  ==========================  ===================

A copy of the LEF with ``irq`` moved 200 um east failed, with ``irq`` at 918.08 um outside the north
span of 688.24 to 875.44 um.

The read-back also compares the LEF with release 1.2's pin list. The outline and all 122 pins, VDD
and VSS included, must have the same name, direction, use, layer, edge and shapes. In handoff_07 the
outline and the 122 pins with their 255 shapes were those of release 1.2, and so of release 2.0.

Outline and pins
----------------

==============================  ====================================================
Die, the outline of the LEF     1,674.72 x 1,118.88 um (1,873,811 um2)
Core                            1,665.12 x 1,111.32 um, from (4.80, 3.78) um
Signal routing                  Metal2 to Metal5, with the cells' own Metal1
Supply grid                     Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps
Free to the chip                TopMetal2
==============================  ====================================================

Every signal pin lies on the die edge and is 0.72 um deep and 0.20 um wide. Positions are pin
centres, measured along the edge from the south-west corner of the die (x on the south and north
edges, y on the west and east edges), in the LEF of run handoff_07. They are release 1.2's places,
as the pin comparison of the read-back shows (Pin places). The bits of a bus are not in
order along the edge, so a bus is given by its span and each bit's place is in the LEF.

.. list-table:: Pins of release 2.1, run handoff_07 (the places of release 1.2)
   :header-rows: 1

   * - Edge
     - Layer
     - Port
     - Pins
     - Position (um)
   * - West
     - Metal3
     - ``s_axis_tdata[15:0]``
     - 16
     - 467.04 to 504.00
   * -
     -
     - ``clk``
     - 1
     - 559.44
   * -
     -
     - ``rst_n``
     - 1
     - 598.92
   * -
     -
     - ``period_strobe``
     - 1
     - 678.72
   * -
     -
     - ``s_axis_tvalid``
     - 1
     - 679.56
   * - East
     - Metal3
     - ``m_axis_tdata[63:0]``
     - 64
     - 909.72 to 965.16
   * -
     -
     - ``m_axis_tlast``
     - 1
     - 935.76
   * -
     -
     - ``m_axis_tready``
     - 1
     - 940.80
   * -
     -
     - ``m_axis_tvalid``
     - 1
     - 941.64
   * - North
     - Metal2
     - ``status[7:0]``
     - 8
     - 688.32 to 872.64
   * -
     -
     - ``irq``
     - 1
     - 718.08
   * -
     -
     - ``ring_rst_n``
     - 1
     - 802.56
   * -
     -
     - ``ring_shift``
     - 1
     - 816.00
   * -
     -
     - ``ring_in``
     - 1
     - 829.44
   * -
     -
     - ``ring_out``
     - 1
     - 832.32
   * -
     -
     - ``ring_update``
     - 1
     - 834.24
   * -
     -
     - ``ring_clk``
     - 1
     - 840.00
   * - South
     - Metal2
     - ``test_mode``
     - 1
     - 799.68
   * -
     -
     - ``scan_in[0]``
     - 1
     - 800.64
   * -
     -
     - ``scan_out[7:0]``
     - 8
     - 878.40 to 888.96
   * -
     -
     - ``scan_en``
     - 1
     - 902.40
   * -
     -
     - ``scan_in[7:1]``
     - 7
     - 1,230.72 to 1,243.20

The spans are therefore 467.04 to 679.56 um on the west edge (20 pins), 909.72 to 965.16 um on the
east edge (67 pins, packed at 0.84 um), 688.32 to 872.64 um on the north edge (15 pins) and 799.68
to 1,243.20 um on the south edge (18 pins). Every port meets a buffer inside the block. ``clk``
drives the root buffer of its tree and ``ring_clk`` the first delay buffer of its root, and every
other port meets its buffer next to its pin: sg13g2_buf_8 on ``rst_n`` and ``test_mode``, and
sg13g2_buf_4 on the rest.

Keep-out
--------

The block's cells, signal wiring and supply grid fill Metal1 to TopMetal1 over the whole outline,
and the abstract closes these layers except the pin notches and the supply pins (see Views). The
cells, the Metal1 rails and the Metal5 straps end at least 4.72 um inside the west and east edges and
3.78 um inside the south and north edges, so only the signal pins, wires near the pins and the
TopMetal1 straps lie in that margin. The straps run over the full height and end on the south and
north edges. The chip must keep the following areas clear.

.. list-table::
   :header-rows: 1

   * - Area
     - Layers
     - Requirement
     - Reason
   * - over the outline
     - Metal1 to TopMetal1
     - no cell, wire, via, supply strap or fill of the chip's own
     - the block uses these layers everywhere, and the abstract does not show where its shapes lie
   * - over the outline
     - TopMetal2
     - free to the chip, and carries the chip's supply straps (see Supply)
     - the block has no shape above TopMetal1
   * - band of 1.64 um outside the south and north edges
     - TopMetal1
     - no shape, except a strap of the same net in line with a block strap
     - the block's 4 um straps end on these edges, and 1.64 um is the TopMetal1 spacing
   * - band of 20 um outside each pin span, over the length of the span
     - Metal2 to Metal4
     - no macro, placement blockage or supply strap of the chip
     - each pin is reached only from outside on its own layer, so its wire leaves straight and then
       turns. The 67 east pins need 67 x 0.48 / 2 = 16.1 um to turn onto Metal2 and Metal4

Standard cells of the chip need no halo and may abut the outline, because the nearest device of the
block stands 3.78 um inside it.

The block carries its own metal fill on Metal1 to Metal5 and TopMetal1, inside its core
(Pilotfish-RTC floorplan, Metal fill), so the chip's fill stays off those layers over the outline,
as the table above asks. TopMetal2 over the outline is the chip's: its straps and its TopMetal2
fill, at the kit's TopMetal2 fill rules (TM2Fil); the block has no TopMetal2 and no TopVia2. The
device layers (Activ, GatPoly) are the chip's to fill outside the outline only; inside it the cells
and filler cells stand. The chip's fill is generated on the merged layout, never from the abstract.

As in release 2.0, the fill is drawn by the flow's own fill stage, after the filler cells, on Metal1
to Metal5 down to the kit's smallest shapes (1 um squares at 0.42 um) and on TopMetal1 in 10 by 5 um
shapes. It keeps 1.0 um from the clock wires on Metal3 to Metal5 and stays off their footprint on
the layer above.

.. list-table:: Metal density over the outline, release 2.1 layout (run signoff_13)
   :header-rows: 1

   * - Layer
     - Outline
     - Lowest 800 um window
     - Outline, release 2.0
     - Kit's bounds
   * - Metal1
     - 45.5%
     - 45.0%
     - 45.2%
     - 35 to 60%, window 25 to 75%
   * - Metal2
     - 41.4%
     - 38.5%
     - 40.8%
     - 35 to 60%, window 25 to 75%
   * - Metal3
     - 38.7%
     - 34.1%
     - 38.1%
     - 35 to 60%, window 25 to 75%
   * - Metal4
     - 43.8%
     - 38.6%
     - 43.6%
     - 35 to 60%, window 25 to 75%
   * - Metal5
     - 50.6%
     - 42.3%
     - 51.2%
     - 35 to 60%, window 25 to 75%
   * - TopMetal1
     - 32.5%
     - no windowed rule
     - 32.5%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - the chip's
     - 0%
     - 25 to 70%

Every layer that the block fills meets the kit's global bounds over the outline on its own (35 to
60% on Metal1 to Metal5, 25 to 70% on TopMetal1), and every window meets the windowed bounds. The
kit's deck judges the global bounds over the whole die, in which each copy counts with the densities
above in proportion to its area. The copies bring little margin over the minimum, as little as 3.7
points on Metal3, so the chip's own area outside the four copies must reach the global bounds by
itself for the die to meet them. Sign-off ran its DRC without the density rules, which judge a whole
chip (TopMetal2 at 25% among them). The figures above come from the project's own density script.

Supply
------

VDD and VSS are the vertical TopMetal1 straps of the block grid, which the LEF gives as the supply
pins. Each VDD strap stands 37.8 um east of a VSS strap, so the two nets alternate at half the pitch.

.. list-table:: Supply straps of release 2.1, run handoff_07 (those of releases 1.2 and 2.0)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres from the west edge (um)
     - Extent (um)
   * - VSS
     - 22
     - 4.0
     - 75.6
     - 42.6 to 1,630.2
     - full height, 0 to 1,118.88
   * - VDD
     - 22
     - 4.0
     - 75.6
     - 80.4 to 1,668.0
     - full height, 0 to 1,118.88
   * - VDD
     - 1
     - 4.0
     -
     - 428.64
     - 989.73 to 1,115.32
   * - VSS
     - 2
     - 4.0
     -
     - 435.48 and 1,648.44
     - 990.14 to 1,115.73 and 827.19 to 904.05

The three short straps come from the SRAM grids and are pins as well. The first VSS strap lies half a
pitch (37.8 um) east of the core edge.

The chip joins the straps from horizontal TopMetal2 straps of its own grid, with a TopVia2 array
wherever a TopMetal2 strap crosses a TopMetal1 strap of its net. The static IR figure of sign-off
assumes TopMetal2 straps of each net every 150 um (``CHIP_STRAP_PITCH`` in the Makefile), the first
75 um above the south edge, and takes each crossing as an ideal feed point. That gives 7 feed points
on each full-height strap (at 75, 225, 375, 525, 675, 825 and 975 um) and one on each short strap, or
155 on VDD and 156 on VSS. The feed list is written from the routed layout before every sign-off run.

.. list-table:: Static IR drop at the power of the workload run, signoff_13
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place (um)
     - Release 2.0, signoff_12
   * - VDD
     - 0.053% (0.632 mV)
     - at input buffer ``input6105``, (6.7, 490.908)
     - 0.052%
   * - VSS
     - 0.036% (0.433 mV)
     - at clock buffer ``clkbuf_leaf_9_clk``, (984.72, 246.089)
     - 0.051%

The limit of 3% per rail is shared between the block and the chip, so the chip's grid may drop up to
3% less these figures from the supply to the feed points. A TopMetal2 pitch above 150 um or a
missing via array lengthens the current paths in TopMetal1, and these figures do not cover it.

A copy at full load draws about 46.4 mW at the typical corner (43.36 mW of standard cells and an
estimated 3.07 mW of SRAMs, see Power), which is 38.7 mA at 1.20 V, or about 155 mA for four copies.
Release 2.0 drew about 71.1 mW, or 59.3 mA for one copy and 237 mA for four.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ns)
     - Source
   * - ``clk``
     - functional
     - 6.25 (160 MHz)
     - the chip's core clock
   * - ``ring_clk``
     - functional
     - 50 (20 MHz)
     - the chip's register-ring clock, asynchronous to ``clk``
   * - both
     - scan shift
     - 40 (25 MHz)
     - the tester, in phase

These are the clocks of release 2.0. Release 1.2 ran ``clk`` at 7.142 ns (140 MHz), with
``ring_clk`` and scan shift as above.

Each copy has its own tree behind each clock pin, and the pin drives one root buffer, so every
clock pin is one load on the chip's tree. The table gives the arrival of each clock at the flip-flop
clock pins, measured from the clock pin, for balancing the chip's tree. It was measured on the
signoff_13 layout by ``make clock-figures``, one corner in each session. The slow corner is
slow_1p08V_125C with the slow parasitics and the fast corner fast_1p32V_m40C with the fast
parasitics. The arrivals are late arrivals under the functional constraints and carry their 5%
derate, so the nominal delays are the figures divided by 1.05. The parasitics are the flow's own,
which count the metal fill.

.. list-table:: Clock arrival at the registers, signoff_13 layout (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``clk``
     - slow
     - 6,738
     - 1.519
     - 1.590
     - 1.649
     - 0.130
   * - ``clk``
     - fast
     - 6,738
     - 0.624
     - 0.659
     - 0.689
     - 0.065
   * - ``ring_clk``
     - slow
     - 103
     - 1.627
     - 1.637
     - 1.648
     - 0.021
   * - ``ring_clk``
     - fast
     - 103
     - 0.663
     - 0.682
     - 0.687
     - 0.024

The leaf clusters of the tree span up to 90 um, and only the two synchronizers of ``clk`` stand
behind no clock gate (Floorplan, Clock tree).

The SRAM clock pins are left out of the table, because each leads its capture registers on purpose
(Floorplan, Clock tree). At the slow corner they see ``clk`` at 0.821 to 1.049 ns, 0.55 to 0.77 ns
ahead of their capture registers (0.55 to 0.76 ns in release 2.0). The figures below come from the
own fill-timing check of signoff_13.

.. list-table:: SRAM reads at the slow corner, signoff_13 (ns)
   :header-rows: 1

   * - SRAM
     - Clock at the macro
     - Clock at the capture registers
     - Lead
     - Read path slack
   * - ``u_cand_list``
     - 1.038
     - 1.589
     - 0.551
     - +0.771
   * - ``u_code_table``
     - 1.025
     - 1.577
     - 0.552
     - +0.908
   * - ``u_dwell_store``
     - 0.821
     - 1.592
     - 0.771
     - +0.944
   * - ``u_hyp_table``
     - 0.902
     - 1.611
     - 0.709
     - +0.875
   * - ``u_report_buf``
     - 0.846
     - 1.561
     - 0.715
     - +0.880
   * - ``u_trig_table``
     - 1.049
     - 1.609
     - 0.560
     - +0.793

The worst read path has +0.771 ns (``u_cand_list``), against +0.790 ns in release 2.0
(``u_trig_table``). The paths into the macros have at least +1.721 ns of setup and +0.310 ns of hold
at the slow corner, both at ``u_cand_list``.

The port budgets count from the mean arrival at the registers on port paths, which the chip's
registers on the other side of each port must be balanced to. Sign-off measured it in signoff_13 over
those registers alone, with every one of them within 0.069 ns of the mean (sign-off's port skew).
The timing models carry this latency.

.. list-table:: Mean clock arrival at the port registers, signoff_13 (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Slow, release 2.0
   * - ``clk``
     - 1.563
     - 1.013
     - 0.690
     - 1.540
   * - ``ring_clk``
     - 1.563
     - 0.984
     - 0.660
     - 1.625

The own clock-tree check holds the ``clk`` tree at the slow corner to the budgets at 6.25 ns
(Pilotfish-RTC own checks, Clock tree). The part of the tree below the trunk that every register
shares may reach 1.375 ns, and the skew over registers that a timing path joins 0.1375 ns. It passed
in signoff_13 with 1.202 ns below a trunk of 0.447 ns, or 1.649 ns of whole insertion, and 0.105 ns
of skew over timed pairs, less than the spread of 0.130 ns in the table above (release 2.0: 1.224 ns
and 0.111 ns). ``ring_clk`` passed with 0.663 ns below its trunk, 1.648 ns of whole insertion and
0.021 ns of skew, against budgets of 14.5 ns and 1.45 ns.

Scan-shift phase
~~~~~~~~~~~~~~~~

In scan shift both clocks come from the tester in phase, and the paths between the two domains are
timed like any other. The ``ring_clk`` tree is delayed at its root to bring its mean arrival near
that of ``clk`` (table above), so the two pins of a copy must see the same tester edge. The hold
slack of the paths between the domains bounds the offset that the chip may add between them. It is
read from the routed layout in the scan-shift constraints by ``make shift-phase``, one corner in
each session, and includes the hold uncertainty of 0.05 ns.

.. list-table:: Hold slack between the domains in scan shift, signoff_13 layout (ns)
   :header-rows: 1

   * - Path
     - Slow
     - Fast
     - Used up by
   * - ``ring_clk`` flops to ``clk`` flops
     - +0.566
     - +0.210
     - ``ring_clk`` arriving before ``clk``
   * - ``clk`` flops to ``ring_clk`` flops
     - +0.354
     - +0.116
     - ``clk`` arriving before ``ring_clk``

At the pins of each copy, ``ring_clk`` must therefore lead ``clk`` by no more than 0.21 ns and lag it by
no more than 0.11 ns (0.19 ns and 0.08 ns in release 2.0). The fast corner binds. In functional mode
the two clocks are unrelated and need no phase relation.

Resets
------

Both resets are active low and are synchronized to their own clock inside the block, on assertion
as well as on release. They may therefore switch at any time with respect to the clocks, and the
chip gives them no timing. Neither domain resets the other, so the four copies can share the chip's
reset nets as well as its clock nets. The behaviour is specified in Pilotfish-RTC interface (Reset
behaviour).

.. list-table::
   :header-rows: 1

   * - Pin
     - Asserted
     - Released
     - The chip must
   * - ``rst_n``
     - every core register is cleared at the second rising ``clk`` edge after the fall. Samples
       are ignored, ``m_axis_tvalid``, ``status`` and ``irq`` are low, and open ring accesses end
       with not ready
     - the core leaves reset at the second rising edge after the rise and takes its inputs from
       the third. It then fills the code-phase table (about 280 cycles), and the ring refuses
       updates with not ready for at most three ``ring_clk`` cycles, counted from the ring's
       answer to a request that the reset left raised if there was one
     - keep ``clk`` running and hold ``rst_n`` low over at least three rising ``clk`` edges
   * - ``ring_rst_n``
     - ``ring_shift`` and ``ring_update`` are ignored and the frame reads not ready. The core keeps
       its configuration and keeps running
     - the ring takes ``ring_shift`` and ``ring_update`` from the third rising ``ring_clk`` edge
     - keep ``ring_clk`` running and hold ``ring_rst_n`` low over at least three rising
       ``ring_clk`` edges

The third edge covers a reset edge that comes too close to a clock edge for the first synchronizer
stage. The output registers hold unknown values at power-up until the synchronized reset reaches
them. The chip must hold both resets low from power-up with both clocks running, and must ignore
``m_axis_tvalid``, ``status``, ``irq`` and ``ring_out`` until each reset has acted. A core reset cuts a
report in transfer, so the receiver can see a header beat (type 0xA5) where it expected sums (0x5A)
and must take up the stream again at the beat type.

``test_mode`` must be held low in functional mode, because it bypasses both synchronizers. In scan
shift it is high and the tester drives both resets directly.

Port budgets
------------

Each port is timed against a virtual clock that stands for the chip's registers on the other side of
it, balanced to the mean arrival above. An input delay is the time from that clock edge to the
signal at the pin. An output delay is the time that the chip needs from the pin to its capturing
register, setup included. A minimum of zero asks the chip to launch no input before the edge and
lets an output change at once after it. Inputs are timed with a sg13g2_buf_4 driver and outputs with
a load of 30 fF, so the chip's wire and first gate on each output must stay within that load. The
block's share is derived in Pilotfish-RTC specification (Release 2.0: the 160 MHz grade, Budgets at
6.25 ns) with 5% on-chip variation and the setup uncertainty of each clock (0.1875 ns on ``clk``,
1.5 ns on ``ring_clk``, 1.2 ns in scan shift).

Release 2.1 keeps the constraint files of release 2.0. Their port delays are those of release 1.2
in ns, so the chip keeps its own side of every port, and the 0.892 ns by which the ``clk`` period
shrank in release 2.0 comes off the block's share of each ``clk`` port. Only the scan ports follow
the period, at half of it (3.571 ns in release 1.2).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
     - Left to the block (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``period_strobe``
     - west
     - ``clk``
     - 3.2, 0
     -
     - about 2.9 to the first register
   * - ``m_axis_tready``
     - east
     - ``clk``
     - 3.9, 0
     -
     - about 2.2
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - east
     - ``clk``
     -
     - 3.9, 0
     - about 2.2, from a register next to the pin
   * - ``status``, ``irq``
     - north
     - ``clk``
     -
     - 2.9, 0
     - about 3.2
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - north
     - ``ring_clk``
     - 20, 0
     -
     - about 28.5
   * - ``ring_out``
     - north
     - ``ring_clk``
     -
     - 20, 0
     - about 28.5
   * - ``scan_in``, ``scan_out`` in functional mode
     - south
     - ``clk``
     - 3.125, 0
     - 3.125, 0
     - about 2.9
   * - every port in scan shift
     -
     - tester, 40 ns
     - 20, 0
     - 20, 0
     - about 18.8

``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the block the wire from each pin to its first
synchronizer stage is held within one period of its clock. ``scan_en`` and ``test_mode`` are static in
functional mode and change only while the clocks run at the tester's 40 ns, and the block times their
trees for one core period from the clock edge.

Sign-off met every budget in signoff_13 at the slow, typical and fast corner in both modes. The
worst output setup slack was +0.975 ns (``m_axis_tvalid``, functional, slow) and the worst output
hold slack +0.155 ns (``status[3]``, fast, in both modes), against +1.130 ns and +0.163 ns in
release 2.0. ``m_axis_tready``, which reaches the enables of the output registers, is the tightest
input. It sets the worst setup slack of the whole block at every corner in functional mode
(+0.607 ns at slow, +1.193 ns at typical and +1.533 ns at fast), and has +0.602 ns at the slow
corner in the flow's own timing with fill.

Register ring
~~~~~~~~~~~~~

The ring runs on ``ring_clk`` alone. At each rising edge with ``ring_shift`` high the 48-bit frame
shifts by one bit, with ``ring_in`` entering bit 0 and ``ring_out`` showing bit 47, so frames travel
most significant bit first. The frame formats and status codes are in Pilotfish-RTC interface
(Register ring).

.. list-table::
   :header-rows: 1

   * - Step of one access
     - ``ring_clk`` cycles
   * - shift a whole new request in, ``ring_shift`` high (before every
       update, a retry included)
     - 48
   * - update, ``ring_update`` high and ``ring_shift`` low
     - 1
   * - wait with ``ring_shift`` low
     - 8
   * - shift the response out while the next request goes in
     - 48

One access thus takes 57 cycles, or 2.85 us at 20 MHz. A core reset ends it with not ready, unless
the core acknowledged it just before, when it ends with its own response. While ``clk`` is stopped
it stays busy, and it ends once ``clk`` runs again. The frame crosses into the core through a
handshake with a two-stage synchronizer in each direction, so ``ring_clk`` needs no relation to
``clk`` in functional mode.

Scan
----

Every one of the 6,841 flip-flops of the design is a scan flop on one of eight chains, and chain n
runs from ``scan_in[n]`` to ``scan_out[n]`` on the south edge. Release 2.1 has 342 registers fewer
than release 2.0 (7,183), from its RTL changes (Pilotfish-RTC specification, Release 2.1: power
recovery), so the chains are shorter. The 96 spare flops are on no chain (Floorplan, Spare cells).
The own scan-flush check of signoff_13 shifted a pattern through every chain of the routed netlist
in exactly its length, and the read-back of handoff_07 traced the same lengths in the hand-off
netlist.

.. list-table:: Scan chains, signoff_13
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops (shift cycles)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 856
   * - 1 to 7
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - 855 each

Chain 3 ends with the 103 ``ring_clk`` flops, behind a lockup latch (sg13g2_dllrq_1, open while
``clk`` is low) that adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``scan_en``
     - low
     - high, selects the scan data of every flop and opens every clock gate
   * - ``test_mode``
     - low
     - high, bypasses both reset synchronizers
   * - ``rst_n``, ``ring_rst_n``
     - from the chip's reset
     - held high by the tester
   * - ``clk``, ``ring_clk``
     - 6.25 and 50 ns, unrelated
     - 40 ns, in phase within the offsets of Scan-shift phase

Loading the longest chain takes 856 cycles, or 34.2 us at 25 MHz (898 cycles in release 2.0). The
scan ports of a copy take half the shift period on each side (Port budgets).

Power
-----

Power is measured at the typical corner (typ_1p20V_25C) with the activity of each workload simulated
on the routed netlist. Each dump is cut to its streaming window, from the first rise of
``s_axis_tvalid`` to its last fall. The figures are those of the own power check of signoff_13.

.. list-table:: Power at the typical corner, own power check of signoff_13
   :header-rows: 1

   * - Workload
     - Activity
     - Window (us)
     - Standard cells (mW)
     - Clock network, within the cells (mW)
     - SRAMs, estimate (mW)
     - Cells against full load
     - Cells, release 2.0 (mW)
   * - full load
     - coarse sweep on, all 16 lanes tracking, dwell 64, four templates, the hypothesis queue never
       empty
     - 325.1
     - 43.357
     - 11.424
     - 3.073
     - 100%
     - 67.384
   * - tracking
     - coarse bank off, every fourth lane (4 of 16) tracking three hypotheses, dwell 64
     - 309.2
     - 14.617
     - 4.683
     - 2.029
     - 33.7% (limit 40%)
     - 23.860
   * - idle
     - samples streaming, engine never enabled
     - 31.9
     - 2.131
     - 1.987
     - 0.001
     - 4.9% (limit 15%)
     - 1.961

The windows are those of release 1.2 in clock cycles, since the function is the same cycle for cycle.
At full load the cells draw 35.7% less than in release 2.0 (signoff_12), and in tracking 38.7% less.
In idle they draw 2.13 mW, which is 8.7% more than release 2.0's 1.96 mW. The specification asks
release 2.1 to stay at or below that figure, so this target remains open. Every clock gate loads
the root of the tree, which keeps running in idle, and release 2.1 has 137 gates against 73
(Pilotfish-RTC specification, Release 2.1: power recovery, and run measures_01). The SRAMs draw
almost nothing in idle, because a deselected macro no longer sees ``A_REN``.

The SRAM power rests on the kit's power model of the macros, which exists at the typical corner
only, so the SRAM figures and every total that includes them are estimates. The simulations have no
cell delays, so glitch power is not counted.

The sign-off command reported 30.17 mW for the workload run in signoff_13 (typical corner, functional
mode), of which 2.12 mW in the SRAMs, against 50.14 mW and 2.65 mW in release 2.0. It is lower than
the own full-load figure because sign-off averages the whole run of 513.7 us, with the configuration
through the ring before the first sample and the drain of the reports after the last, and counts the
SRAMs in its total, while the own check averages the 325.1 us of streaming alone and reports the
standard cells apart from the SRAMs. Both annotate every pin of the block, so the scope of the
activity is the same.

Breakdown
~~~~~~~~~

``make power-breakdown`` splits the power of the signoff_13 layout by unit and by kind (run
breakdown_02). Each table adds up to its own tool's total, the own full-load and tracking figures
with the SRAMs included, and sign-off's figure for the whole run. The release 2.0 column comes from
run breakdown_01.

.. list-table:: Power by unit at the typical corner, run breakdown_02 (mW, SRAMs included)
   :header-rows: 1

   * - Unit
     - Full load
     - Tracking
     - Whole run, sign-off
     - Whole run, release 2.0
   * - lanes, 16 together
     - 18.649
     - 4.825
     - 11.687
     - 21.024
   * - coarse bank
     - 8.924
     - 0.117
     - 5.705
     - 11.465
   * - sample distribution
     - 6.949
     - 3.593
     - 4.465
     - 4.964
   * - period processor
     - 6.460
     - 3.903
     - 4.046
     - 6.728
   * - scheduler
     - 0.083
     - 0.072
     - 0.055
     - 1.393
   * - SRAM macros
     - 3.073
     - 2.029
     - 2.116
     - 2.646
   * - clock trunk, above the unit gates
     - 1.561
     - 1.543
     - 1.454
     - 1.017
   * - rest (register file and ring, SRAM wrappers, report output, code generator, ports)
     - 0.732
     - 0.564
     - 0.646
     - 0.906
   * - total
     - 46.431
     - 16.646
     - 30.174
     - 50.143

.. list-table:: Power by kind at the typical corner, run breakdown_02 (mW)
   :header-rows: 1

   * - Kind
     - Full load
     - Tracking
     - Whole run, sign-off
     - Whole run, release 2.0
   * - clock network
     - 11.424
     - 4.683
     - 7.837
     - 12.950
   * - registers and latches
     - 25.569
     - 7.579
     - 16.306
     - 29.320
   * - combinational logic
     - 6.365
     - 2.355
     - 3.916
     - 5.227
   * - SRAM macros
     - 3.073
     - 2.029
     - 2.116
     - 2.646

Leakage is 0.010 mW in every workload and is counted within the kinds. The breakdown also cuts the
workload run, which sign-off averages as a whole, into three parts at the first rise and the last
fall of ``s_axis_tvalid``, on the flow's parasitics.

.. list-table:: The workload run before, inside and after its stream, run breakdown_02
   :header-rows: 1

   * - Part
     - Time
     - Power (mW)
     - Energy
     - Release 2.0, power and energy
   * - before the stream, configuration through the ring
     - 25.6%
     - 2.624
     - 2.2%
     - 3.000 mW, 1.5%
   * - stream
     - 63.3%
     - 46.431
     - 96.3%
     - 71.117 mW, 87.8%
   * - after the stream, drain of the reports
     - 11.1%
     - 4.188
     - 1.5%
     - 49.421 mW, 10.7%

The engine's clocks now stop after the last sample, so a copy draws about 4.2 mW while it drains
its reports, against 49.4 mW in release 2.0. The clock trunk, which runs whenever ``clk`` does,
draws 1.36 mW of that, and about half of the power before the stream. The breakdown's own whole-run
table, on the flow's parasitics with the metal fill, gives 30.70 mW, 1.8% above sign-off's figure,
as in release 2.0 (51.04 against 50.14 mW).

Sample latency and range zero
-----------------------------

A sample passes exactly four registers from the pins to the accumulators: the port register, one
distribution copy, the operand stage and the accumulator. It is in the accumulators after the fourth
rising ``clk`` edge, counting the edge that takes it into the port register, which is 25.0 ns at
160 MHz. ``period_strobe`` travels down the same stages as a first-sample flag, so range cell 0 is the
sample that carries the strobe at the pins, whatever the gaps in ``s_axis_tvalid`` (Pilotfish-RTC
specification, Sample path).

The block therefore adds no offset to the range. A range-zero calibration of the chip covers only its
own path from the start of the transmitted code to the strobe at the block's pins.

The own latency check of signoff_13 read the full-load run of the routed netlist over 4,825 clock
edges. Each of the 96 accumulators (I and Q of the 16 coarse lags and of both lags of the 16 lanes)
stepped or restarted exactly three edges after the edge at which the port register took the sample,
which is four registers.

Placing four copies
-------------------

The block recommends one row of four copies from west to east, all in orientation R0, at the same
height and at a pitch of 1,738.80 um.

==========  ======================================  ============
Copy        Origin, relative to copy 0 (um)         Orientation
==========  ======================================  ============
0           0, 0                                    R0
1           1,738.80, 0                             R0
2           3,477.60, 0                             R0
3           5,216.40, 0                             R0
==========  ======================================  ============

The row is 6,891.12 x 1,118.88 um, with a gap of 64.08 um between neighbours. The reasons are these.

- The east edge of each copy (reports) faces the west edge of the next (samples). Every channel
  keeps the block's data flow from west to east, with its sample source on the west side of its copy
  and its report sink on the east side.
- The ring ports and status outputs of all four copies lie along one straight north side, and all 32
  scan chains along one straight south side, so the host's ring and the tester reach every copy with
  short wires of equal length. Stacking copies north over south would put the ring pins of one copy
  against the scan pins of the next.
- The pitch is 23 strap pitches (23 x 75.6 um), the smallest multiple of 75.6 um above the width.
  The TopMetal1 straps of every copy then lie on one 75.6 um grid (VSS at 42.6 um and VDD at 80.4 um
  from the west edge of copy 0, and every 75.6 um after), so the chip's TopVia2 pattern and any
  TopMetal1 straps of its own in the gaps follow one grid.
- The gap holds the 20 um keep-out bands in front of the east span of one copy and the west span of
  the next. The 67 report signals of one copy and the 20 west-edge signals of the next, turned onto
  Metal2 and Metal4 at 0.48 um pitch, need 87 x 0.48 / 2 = 20.9 um, and the rest of the gap is left
  for the chip's buffers and the branches of its clock and reset trees.
- At one height the feed points of all four copies lie at the same place, so one set of TopMetal2
  straps of each net every 150 um, the first 75 um above the south edge of the row, feeds every copy
  as the IR figure assumes.

A copy may also be placed mirrored about its vertical axis, and its pins move with it. Its straps
keep the same alternation of VDD and VSS, because the two nets are half a pitch apart, and they stay
on the grid of copy 0 when the origin of the mirrored copy lies 1.92 um west of a multiple of 75.6 um.

12-lane derivative
------------------

The derivative ``pilotfish_l12`` is the same block with 12 lanes in place of 16, built from the same
tree by ``make l12-TARGET``. Release 3.1 puts it on the 3:2 outline at 56%, 1,608.48 x 1,073.52 um,
41.76 um narrower than release 3.0 (commit 5f7e3f6), with the same RTL, netlist, ports, clocks and
constraint files. Its routed layout passed the whole sign-off of its configuration beside the 16-lane
grade in run signoff_15, from a clean checkout, together with every own check, and its views were
written from that build and read back in run handoff_l12_03. Release 3.0's views (runs handoff_l12_01
and handoff_l12_02) are superseded; a chip that already holds them changes the outline, the pin
places and the supply straps, and nothing in the timing views' interface.

Views
~~~~~

``make l12-handoff`` writes the views into ``build/l12/handoff`` and ``make l12-handoff-readback`` reads
them back, as for the 16-lane grade (Views). Every file name carries ``l12``, and so do the Liberty
libraries. The module, LEF macro, Liberty cell and GDS top keep the name ``pilotfish``, which they
share with the 16-lane grade. One chip library therefore never holds both grades, and a chip that
uses both reads them in separate sessions.

==============================  ============  ==============================================================
File                            Size (bytes)  Content
==============================  ============  ==============================================================
pilotfish_l12.gds               67,509,646    layout, with the cells and SRAMs merged in
pilotfish_l12.lef               64,971        abstract: outline, signal pins, VDD and VSS, obstructions
pilotfish_l12_slow.lib          364,258       timing model at slow_1p08V_125C (library ``pilotfish_l12_slow``)
pilotfish_l12_fast.lib          364,359       timing model at fast_1p32V_m40C (library ``pilotfish_l12_fast``)
pilotfish_l12.v                 6,397,261     netlist with the scan chains stitched
pilotfish_l12_chains.txt        263           scan-in port, scan-out port and length of each chain
pilotfish_l12_spares.txt        64,143        master, cluster and place of each unused spare cell
pilotfish_l12_slow.spef         49,144,383    parasitics at the slow corner (maximum capacitance)
pilotfish_l12_typical.spef      49,144,380    parasitics at the typical corner
pilotfish_l12_fast.spef         49,144,383    parasitics at the fast corner (minimum capacitance)
pilotfish_l12_func.sdc          3,774         constraints of functional mode, flat
pilotfish_l12_shift.sdc         1,932         constraints of scan shift, flat
==============================  ============  ==============================================================

The sizes are those of run handoff_l12_03. The two constraint files are those of release 2.1 byte for
byte. They name the buses with wildcards and hold no lane count, and the derivative keeps every port
and bus width of the 16-lane grade, 120 signal pins in all. The eight scan chains hold 6,085 flops,
761 on chains 0 to 4 and 760 on chains 5 to 7, and the spare map holds all 864 cells of the 48
clusters.

The read-back of handoff_l12_03 ran every check of the 16-lane grade's read-back, with the pin places
held to the derivative's own pin rules (Floorplan, 12-lane derivative, Pins). Since the derivative's
pins do not stand at release 1.2's places, the comparison with release 1.2's pin list covers the edge,
layer, direction, shape size and order along the edge of every signal pin, and not their places or
the supply pins.

=====================================  ===================================================================
Read-back                              handoff_l12_03
=====================================  ===================================================================
Port timing, 32 rows                   largest difference 0.0019 ns (outputs of ``clk``, setup, slow),
                                       every row met
Parasitics, 6 sessions of 24 rows      largest difference 0.0000 ns, 624 drivers without parasitics on
                                       both sides (the spare cells)
Antenna data                           1 violation, mended by 1 diode, and none without the data
Pin places                             120 pins within the derivative's spans, ``clk`` at 536.76 um
Release 1.2's edges and order          120 pins on release 1.2's edges and layers, in its order
Views, scan netlist                    passed, 8 chains traced at their listed lengths
=====================================  ===================================================================

Outline and pins
~~~~~~~~~~~~~~~~

==============================  ====================================================
Die, the outline of the LEF     1,608.48 x 1,073.52 um (1,726,736 um2); release 3.0:
                                1,650.24 x 1,073.52 um
Core                            1,598.88 x 1,065.96 um, from (4.80, 3.78) um
Signal routing                  Metal2 to Metal5, with the cells' own Metal1
Supply grid                     Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps
Free to the chip                TopMetal2
==============================  ====================================================

Every signal pin keeps release 1.2's edge, layer and shape, and its order along the edge, at a place
of its own (Floorplan, 12-lane derivative). A pin is 0.72 um deep and 0.20 um wide, and ``clk``, as in
release 1.2, is 0.20 um deep and 0.72 um wide. Places are pin centres, measured along the edge from
the south-west corner of the die (x on the south and north edges, y on the west and east edges), in
the LEF of run handoff_l12_03. The west and east pins stand where release 3.0 put them; the north
and south pins moved west with the macros on the narrower outline.

=====  ====  ==========================  ===================
Edge   Pins  Centres (um)                Closest neighbours
=====  ====  ==========================  ===================
West   20    444.36 to 656.88            0.84 um
East   67    864.36 to 919.80            0.84 um
North  15    688.32 to 807.36            0.96 um
South  18    799.68 to 1,176.96          0.96 um
=====  ====  ==========================  ===================

====================  =====  ======  ==========
Pin                   Edge   Layer   Place (um)
====================  =====  ======  ==========
``s_axis_tdata[8]``   West   Metal3  444.36
``s_axis_tdata[0]``   West   Metal3  445.20
``s_axis_tdata[11]``  West   Metal3  446.04
``s_axis_tdata[2]``   West   Metal3  447.72
``s_axis_tdata[1]``   West   Metal3  448.56
``s_axis_tdata[3]``   West   Metal3  453.60
``s_axis_tdata[9]``   West   Metal3  456.12
``s_axis_tdata[10]``  West   Metal3  456.96
``s_axis_tdata[12]``  West   Metal3  457.80
``s_axis_tdata[4]``   West   Metal3  465.36
``s_axis_tdata[13]``  West   Metal3  466.20
``s_axis_tdata[5]``   West   Metal3  467.88
``s_axis_tdata[14]``  West   Metal3  469.56
``s_axis_tdata[15]``  West   Metal3  476.28
``s_axis_tdata[6]``   West   Metal3  478.80
``s_axis_tdata[7]``   West   Metal3  481.32
``clk``               West   Metal3  536.76
``rst_n``             West   Metal3  576.24
``period_strobe``     West   Metal3  656.04
``s_axis_tvalid``     West   Metal3  656.88
``m_axis_tdata[3]``   East   Metal3  864.36
``m_axis_tdata[36]``  East   Metal3  865.20
``m_axis_tdata[2]``   East   Metal3  866.04
``m_axis_tdata[21]``  East   Metal3  866.88
``m_axis_tdata[56]``  East   Metal3  867.72
``m_axis_tdata[52]``  East   Metal3  868.56
``m_axis_tdata[34]``  East   Metal3  869.40
``m_axis_tdata[50]``  East   Metal3  870.24
``m_axis_tdata[42]``  East   Metal3  871.08
``m_axis_tdata[24]``  East   Metal3  871.92
``m_axis_tdata[19]``  East   Metal3  872.76
``m_axis_tdata[37]``  East   Metal3  873.60
``m_axis_tdata[11]``  East   Metal3  874.44
``m_axis_tdata[1]``   East   Metal3  875.28
``m_axis_tdata[35]``  East   Metal3  876.12
``m_axis_tdata[53]``  East   Metal3  876.96
``m_axis_tdata[51]``  East   Metal3  877.80
``m_axis_tdata[43]``  East   Metal3  878.64
``m_axis_tdata[32]``  East   Metal3  879.48
``m_axis_tdata[16]``  East   Metal3  880.32
``m_axis_tdata[33]``  East   Metal3  881.16
``m_axis_tdata[58]``  East   Metal3  882.00
``m_axis_tdata[26]``  East   Metal3  882.84
``m_axis_tdata[40]``  East   Metal3  883.68
``m_axis_tdata[20]``  East   Metal3  884.52
``m_axis_tdata[45]``  East   Metal3  885.36
``m_axis_tdata[8]``   East   Metal3  886.20
``m_axis_tdata[39]``  East   Metal3  887.04
``m_axis_tdata[23]``  East   Metal3  887.88
``m_axis_tdata[28]``  East   Metal3  888.72
``m_axis_tdata[4]``   East   Metal3  889.56
``m_axis_tlast``      East   Metal3  890.40
``m_axis_tdata[30]``  East   Metal3  891.24
``m_axis_tdata[12]``  East   Metal3  892.08
``m_axis_tdata[57]``  East   Metal3  892.92
``m_axis_tdata[5]``   East   Metal3  893.76
``m_axis_tdata[55]``  East   Metal3  894.60
``m_axis_tready``     East   Metal3  895.44
``m_axis_tvalid``     East   Metal3  896.28
``m_axis_tdata[18]``  East   Metal3  897.12
``m_axis_tdata[61]``  East   Metal3  897.96
``m_axis_tdata[41]``  East   Metal3  898.80
``m_axis_tdata[46]``  East   Metal3  899.64
``m_axis_tdata[49]``  East   Metal3  900.48
``m_axis_tdata[17]``  East   Metal3  901.32
``m_axis_tdata[13]``  East   Metal3  902.16
``m_axis_tdata[7]``   East   Metal3  903.00
``m_axis_tdata[29]``  East   Metal3  903.84
``m_axis_tdata[10]``  East   Metal3  904.68
``m_axis_tdata[22]``  East   Metal3  905.52
``m_axis_tdata[54]``  East   Metal3  906.36
``m_axis_tdata[0]``   East   Metal3  907.20
``m_axis_tdata[44]``  East   Metal3  908.04
``m_axis_tdata[15]``  East   Metal3  908.88
``m_axis_tdata[25]``  East   Metal3  909.72
``m_axis_tdata[59]``  East   Metal3  910.56
``m_axis_tdata[47]``  East   Metal3  911.40
``m_axis_tdata[60]``  East   Metal3  912.24
``m_axis_tdata[38]``  East   Metal3  913.08
``m_axis_tdata[31]``  East   Metal3  913.92
``m_axis_tdata[9]``   East   Metal3  914.76
``m_axis_tdata[48]``  East   Metal3  915.60
``m_axis_tdata[14]``  East   Metal3  916.44
``m_axis_tdata[63]``  East   Metal3  917.28
``m_axis_tdata[6]``   East   Metal3  918.12
``m_axis_tdata[27]``  East   Metal3  918.96
``m_axis_tdata[62]``  East   Metal3  919.80
``status[5]``         North  Metal2  688.32
``status[6]``         North  Metal2  692.64
``status[3]``         North  Metal2  696.48
``status[2]``         North  Metal2  699.36
``status[0]``         North  Metal2  701.28
``irq``               North  Metal2  707.52
``status[7]``         North  Metal2  737.76
``ring_rst_n``        North  Metal2  762.24
``ring_shift``        North  Metal2  770.88
``status[1]``         North  Metal2  777.60
``ring_in``           North  Metal2  779.52
``ring_out``          North  Metal2  781.44
``ring_update``       North  Metal2  782.40
``ring_clk``          North  Metal2  786.24
``status[4]``         North  Metal2  807.36
``test_mode``         South  Metal2  799.68
``scan_in[0]``        South  Metal2  800.64
``scan_out[0]``       South  Metal2  866.40
``scan_out[2]``       South  Metal2  867.36
``scan_out[3]``       South  Metal2  868.32
``scan_out[5]``       South  Metal2  869.28
``scan_out[6]``       South  Metal2  871.68
``scan_out[7]``       South  Metal2  872.64
``scan_out[1]``       South  Metal2  874.56
``scan_out[4]``       South  Metal2  875.52
``scan_en``           South  Metal2  887.04
``scan_in[1]``        South  Metal2  1,166.40
``scan_in[2]``        South  Metal2  1,172.16
``scan_in[3]``        South  Metal2  1,173.12
``scan_in[4]``        South  Metal2  1,174.08
``scan_in[5]``        South  Metal2  1,175.04
``scan_in[6]``        South  Metal2  1,176.00
``scan_in[7]``        South  Metal2  1,176.96
====================  =====  ======  ==========

The antenna figures of the pins follow the same rules (Antenna data). Their gate and diffusion areas
are those of the 16-lane grade's views, except on two inputs whose nets reach other cells in this
layout: ``rst_n`` has 1.4508 um2 of gate on Metal3 (16 lanes: 0.7254 um2) and
``ring_shift`` 0.1807 um2 on Metal2 (0.3146 um2), read from the LEF of run handoff_l12_03's build
against that of the 16-lane layout of run signoff_15. The metal area of a pin, summed over its layers,
lies between 0.95 and 6.11 um2 (2.38 um2 for the median pin). The largest is that of
``m_axis_tdata[29]``, 6.11 um2, mostly Metal3. ``clk`` has 3.64 um2, where release 3.0 had 54.00 um2
on its way to a root buffer further in.

Supply
~~~~~~

The supply pins are the TopMetal1 straps of the block grid, at the pitch and offsets of the 16-lane
grade, so each VDD strap stands 37.8 um east of a VSS strap. Inside the block, the via stacks from the
rails to the two straps that cross the crossroad west of the report channel's mouth are left out
(Floorplan, 12-lane derivative, Grid); the straps and pins themselves are unchanged.

.. list-table:: Supply straps of the derivative, run handoff_l12_03
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres from the west edge (um)
     - Extent (um)
   * - VSS
     - 21
     - 4.0
     - 75.6
     - 42.6 to 1,554.6
     - full height, 0 to 1,073.52
   * - VDD
     - 21
     - 4.0
     - 75.6
     - 80.4 to 1,592.4
     - full height, 0 to 1,073.52
   * - VDD
     - 1
     - 4.0
     -
     - 428.64
     - 944.37 to 1,069.96
   * - VSS
     - 2
     - 4.0
     -
     - 435.48 and 1,584.60
     - 944.78 to 1,070.37 and 781.83 to 858.69

The three short straps come from the SRAM grids and are pins as well. The feed points of the static
IR check follow the rule of the 16-lane grade (Supply): the chip's TopMetal2 straps of each net every
150 um, the first 75 um above the south edge, with a TopVia2 array at each crossing of a TopMetal1
strap of the same net. At this height that gives 7 feed points on each full-height strap (at 75, 225,
375, 525, 675, 825 and 975 um) and one on each short strap (at 1,019.37 um on VDD and at 1,019.78
and 856.83 um on VSS), or 148 on VDD and 149 on VSS. They are written from the derivative's final
DEF into ``signoff/pilotfish_l12.power.toml``.

With them sign-off gave a static IR drop of 0.0653% on VDD (0.783 mV, at the clock root buffer by the
west edge) and 0.0384% on VSS (0.461 mV) in run signoff_15, at the power of the workload run. Static
drop is linear in current, and the workload's cells drew 23.11 mW against 35.62 mW at full load (own
power check), a ratio of 1.54, so at full load the block takes about 0.10% on VDD and 0.06% on VSS. Of the 3% limit
per rail, the block's own grid is allowed 1% (Pilotfish-RTC specification, Release 3.1), and at
least 2.9% is left to the chip's grid above the feed points. Release 3.0 measured 0.049% at the
workload's power.

Power
~~~~~

The derivative's power, at the typical corner with both clocks running:

====================================================  ===============  ===============  ===============
Figure                                                12 lanes, 3.1    12 lanes, 3.0    16 lanes
                                                      (signoff_15)     (signoff_14)     (signoff_13)
====================================================  ===============  ===============  ===============
Sign-off's workload run, SRAMs counted                24.83 mW         25.23 mW         30.17 mW
Full load, standard cells (own check, estimate)       35.62 mW         36.12 mW         43.36 mW
Full load, SRAMs (own check, estimate)                2.47 mW          2.47 mW          3.07 mW
Tracking, 3 of 12 or 4 of 16 lanes busy (own check)   11.54 mW         11.78 mW         14.62 mW
Idle, samples streaming, engine off (own check)       1.73 mW          1.97 mW          2.13 mW
====================================================  ===============  ===============  ===============

The narrower core shortened the clock tree (``clk`` 1.494 ns from the pin to the latest register at
slow, against 1.609 ns), and the clock network accounts for the whole drop: 0.52 mW at full load
(cells 0.49 mW lower), 0.24 mW in idle (0.24 mW) and 0.41 mW in sign-off's run (0.40 mW), from the
clock columns of the own power check and sign-off's clock power in runs signoff_14 and signoff_15.

A lane completes one hypothesis every 255 x 64 / ``LANES`` cycles at a dwell of 64, which is 1,360
cycles (8.5 us at 160 MHz) at 12 lanes against 1,020 at 16, so the derivative tracks three quarters
of the hypotheses in the same time. Software sees the difference in two registers: CAPABILITY reads
0x5046020C, and LANE_MASK has 12 bits (reset 0x0FFF), whose bits 15 to 12 read 0 and ignore writes.
A driver takes the lane count from CAPABILITY bits 7:0 (``LANES``).

Placing four copies
~~~~~~~~~~~~~~~~~~~

The row of four copies from west to east, all in R0 at one height, is kept, for the reasons given for
the 16-lane grade (Placing four copies). The derivative has the same 67 report signals on its east
edge and 20 signals on its west edge, so the gap between neighbours must again hold the 20 um
keep-out bands in front of the east span of one copy and the west span of the next, and
87 x 0.48 / 2 = 20.9 um for their turned wires: at least 60.9 um.

Release 3.1 recommends the pitch of the narrowest gap, 1,669.44 um (width 1,608.48 um and a gap of
60.96 um, 127 Metal2 tracks):

==========  ======================================  ============
Copy        Origin, relative to copy 0 (um)         Orientation
==========  ======================================  ============
0           0, 0                                    R0
1           1,669.44, 0                             R0
2           3,338.88, 0                             R0
3           5,008.32, 0                             R0
==========  ======================================  ============

The row is 6,616.80 x 1,073.52 um, 7,103,267 um2, against 6,866.64 x 1,073.52 um (7,371,475 um2) for
release 3.0 at its pitch of 23 strap pitches; that is 268,208 um2 less. At release 3.0's width, the
same narrowest gap would have given 6,783.84 um, so the narrower outline alone saves 4 x 41.76 um of
the row, 179,321 um2. At this pitch the straps of the copies do not lie on one 75.6 um grid: each
copy's straps stand 6.24 um further east on that grid than its western neighbour's (1,669.44 um is
22 strap pitches and 6.24 um). The chip's horizontal TopMetal2 straps cross every TopMetal1 strap of
every copy wherever it stands, and the feed points of all four copies lie at the same heights, so the
IR figure above holds for each copy; only the x places of the TopVia2 arrays differ from copy to copy.

A chip that keeps one strap grid over the whole row takes the next multiple of 75.6 um above the
width and the gap, 23 strap pitches or 1,738.80 um (22 pitches, 1,663.20 um, leave a gap of 54.72 um,
too narrow). Its gap is then 130.32 um and its row 6,824.88 um, 41.76 um shorter than release 3.0's.
Its first VSS strap lies 42.6 um and its first VDD strap 80.4 um from the west edge of each copy, as
in the 16-lane grade. A copy placed mirrored about its vertical axis keeps its straps on that grid
when its origin lies 11.28 um west of a multiple of 75.6 um (twice 42.6 um less the width, modulo
75.6 um).

Clocks
~~~~~~

The clocks and their periods are those of release 2.1 (Clocks). Each copy has its own trees, and each
clock pin drives one root buffer, so every clock pin is one load on the chip's tree. In the row above,
the clock pins of each copy stand here:

==========  ==================================  ==================================
Copy        ``clk``, west edge (um)             ``ring_clk``, north edge (um)
==========  ==================================  ==================================
0           0, 536.76                           786.24, 1,073.52
1           1,669.44, 536.76                    2,455.68, 1,073.52
2           3,338.88, 536.76                    4,125.12, 1,073.52
3           5,008.32, 536.76                    5,794.56, 1,073.52
==========  ==================================  ==================================

The arrival of each clock at the flip-flop clock pins, measured from the clock pin, comes from the own
clock-figures check of signoff_15, taken as for release 2.1 (late arrivals under the functional
constraints with their 5% derate, on the flow's parasitics with the metal fill).

.. list-table:: Clock arrival at the registers, signoff_15 layout (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``clk``
     - slow
     - 5,982
     - 1.378
     - 1.436
     - 1.494
     - 0.117
   * - ``clk``
     - fast
     - 5,982
     - 0.573
     - 0.603
     - 0.633
     - 0.060
   * - ``ring_clk``
     - slow
     - 103
     - 1.413
     - 1.419
     - 1.432
     - 0.019
   * - ``ring_clk``
     - fast
     - 103
     - 0.575
     - 0.583
     - 0.588
     - 0.013

The read-back of handoff_l12_03 gave the virtual clocks the block's mean clock arrival, which the
views carry: 1.367 ns on ``clk`` and 1.352 ns on ``ring_clk`` at the slow corner, 0.862 and 0.843 ns at
the typical corner and 0.574 and 0.555 ns at the fast corner. Release 3.0's views carried 1.486 and
1.530 ns at slow: a chip whose tree was balanced to those must now reach each copy's clock pins
about 0.12 ns (``clk``) and 0.18 ns (``ring_clk``) later, or balance it to the new figures.

In scan shift the two pins of each copy must see the same tester edge. The hold slack between the
domains in the scan-shift constraints (own shift-phase check of signoff_15) was +0.155 ns from
the ``ring_clk`` flops to the ``clk`` flops and +0.170 ns the other way at the fast corner (+0.465
and +0.453 ns at slow). At the pins of each copy ``ring_clk`` must therefore lead ``clk`` by no more
than 0.15 ns and lag it by no more than 0.16 ns.

512-word report buffer derivative
---------------------------------

The derivative ``pilotfish_rb512`` is the 16-lane grade of release 3.1 with its report buffer on the
kit's RM_IHPSG13_1P_512x64_c2_bm_bist, which holds 512 words (256 reports) in place of 256 words
(Pilotfish-RTC specification, Release 4.0). It is built from the same tree by ``make rb512-TARGET``,
on an outline and pin places of its own (Floorplan, 512-word report buffer derivative). Its ports,
clocks, modes and other five memories are those of the 16-lane grade. Its routed layout passed the
whole sign-off of its configuration together with every own check in run signoff_rb512_02 (SIGNOFF
PASS, 29 checks passed), on commit 5e52a88 in the working build. The views were written from that
build and read back in run handoff_rb512_01. The figures of this section come from these two runs
unless a table names another source. Runs signoff_16 and signoff_17 laid the derivative out again
from clean checkouts, beside the two other grades, with the same final DEF and sign-off figures, and
the views written from the clean build of signoff_16 (run handoff_rb512_02) are the same files, but
for the dates inside the GDS, whose per-layer XOR found no layer changed.

Views
~~~~~

``make rb512-handoff`` writes the views into ``build/rb512/handoff`` and ``make rb512-handoff-readback``
reads them back, as for the 16-lane grade (Views). Every file name carries ``rb512``, and so do the
Liberty libraries. The module, LEF macro, Liberty cell and GDS top keep the name ``pilotfish``, which
all three grades share. One chip library therefore holds at most one of the grades, and a chip that
uses two of them reads each in a session of its own.

==============================  ============  ==================================================================
File                            Size (bytes)  Content
==============================  ============  ==================================================================
pilotfish_rb512.gds             76,403,246    layout, with the cells and SRAMs merged in
pilotfish_rb512.lef             65,480        abstract: outline, signal pins, VDD and VSS, obstructions
pilotfish_rb512_slow.lib        364,555       timing model at slow_1p08V_125C (library ``pilotfish_rb512_slow``)
pilotfish_rb512_fast.lib        365,043       timing model at fast_1p32V_m40C (library ``pilotfish_rb512_fast``)
pilotfish_rb512.v               7,217,551     netlist with the scan chains stitched
pilotfish_rb512_chains.txt      263           scan-in port, scan-out port and length of each chain
pilotfish_rb512_spares.txt      60,149        master, cluster and place of each unused spare cell
pilotfish_rb512_slow.spef       56,098,426    parasitics at the slow corner (maximum capacitance)
pilotfish_rb512_typical.spef    56,098,423    parasitics at the typical corner
pilotfish_rb512_fast.spef       56,098,426    parasitics at the fast corner (minimum capacitance)
pilotfish_rb512_func.sdc        4,596         constraints of functional mode, flat
pilotfish_rb512_shift.sdc       2,754         constraints of scan shift, flat
==============================  ============  ==================================================================

The sizes are those of run handoff_rb512_01. The derivative keeps every port and bus width of the
16-lane grade, 120 signal pins in all. The eight scan chains hold 6,916 flops, 865 on chains 0 to 3
and 864 on chains 4 to 7, and the spare map holds all 810 cells of the 45 clusters. The three SPEF
files differ only in ``*C_UNIT`` (1.12, 1 and 0.88 PF), as in the 16-lane grade (Parasitics).

Each constraint file is the 16-lane grade's with one group added for the report buffer's read. In
both modes the path from the 512x64 macro (``u_report_buf.u_sram``) to its capture registers
(``u_report_buf.rdata*``) is a multicycle path with a setup multiplier of 2 and a hold multiplier of
1, which moves the hold check back to the launch edge. The macro's access at the slow corner, 6.74 ns
with the 5% derate, is longer than the 6.25 ns period, so its wrapper captures the word at the second
edge after the read and never reads the macro in the cycle after a read (Pilotfish-RTC
specification, Release 4.0, Reads of the report buffer). The group finds the macro by its master
name, and in the 256-word grades it matches nothing and leaves their timing unchanged. The timing
models hold no internal path and need no exception, but a chip that times the block flat from the
netlist and SPEF must apply the multicycle path, as the two files do. Under it the read had +5.734 ns
of setup slack at the slow corner in signoff_rb512_02 (own fill-timing check), where a read in one
cycle at the same clock lead would fail by about 0.5 ns.

The read-back of handoff_rb512_01 ran every check of the 16-lane grade's read-back. The pin places
were held to the derivative's own pin rules (Floorplan, 512-word report buffer derivative, Pins), and
the comparison with release 1.2's pin list covered the edge, layer, direction, shape size and order
along the edge of every signal pin, as for the 12-lane derivative.

=====================================  ===================================================================
Read-back                              handoff_rb512_01
=====================================  ===================================================================
Port timing, 32 rows                   largest difference 0.0036 ns (outputs of ``clk``, setup, scan
                                       shift, slow), every row met
Parasitics, 6 sessions of 24 rows      largest difference 0.0000 ns, 585 drivers without parasitics on
                                       both sides (the spare cells)
Antenna data                           1 violation, mended by 1 diode, and none without the data
Pin places                             120 pins within the derivative's spans, ``clk`` at 570.78 um
Release 1.2's edges and order          120 pins on release 1.2's edges and layers, in its order, with its
                                       shape sizes
Views, scan netlist                    passed, 8 chains traced at their listed lengths
=====================================  ===================================================================

Outline and pins
~~~~~~~~~~~~~~~~

==============================  =====================================================  ======================
Item                            Derivative                                             Release 1.2
==============================  =====================================================  ======================
Die, the outline of the LEF     1,721.28 x 1,141.56 um (1,964,944 um2)                 1,674.72 x 1,118.88 um
Core                            1,711.68 x 1,134.00 um, from (4.80, 3.78) um           1,665.12 x 1,111.32 um
Signal routing                  Metal2 to Metal5, with the cells' own Metal1
Supply grid                     Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps
Free to the chip                TopMetal2
==============================  =====================================================  ======================

The die is 46.56 um wider and 22.68 um taller than release 1.2's, to hold the taller report buffer
at a starting utilization of 56% (Floorplan, 512-word report buffer derivative, Outline). Every
signal pin keeps release 1.2's edge, layer, direction and shape, and its order along the edge, at a
place of its own. A pin is 0.72 um deep and 0.20 um wide, and ``clk``, as in release 1.2, is 0.20 um
deep and 0.72 um wide. Places are pin centres, measured along the edge from the south-west corner of
the die (x on the south and north edges, y on the west and east edges), in the LEF of run
handoff_rb512_01. The west pins stand 11.34 um higher than in release 1.2, which keeps ``clk`` at the
middle of the edge, and the east pins 49.98 um lower, at the mouth of the report channel. The north
and south pins lie between 0 and 46.08 um east of their places in release 1.2.

=====  ====  ==========================  ===================  ==========================
Edge   Pins  Centres (um)                Closest neighbours   Release 1.2 centres (um)
=====  ====  ==========================  ===================  ==========================
West   20    478.38 to 690.90            0.84 um              467.04 to 679.56
East   67    859.74 to 915.18            0.84 um              909.72 to 965.16
North  15    688.32 to 918.72            2.40 um              688.32 to 872.64
South  18    799.68 to 1,289.76          0.96 um              799.68 to 1,243.20
=====  ====  ==========================  ===================  ==========================

====================  =====  ======  ==========  ================
Pin                   Edge   Layer   Place (um)  Release 1.2 (um)
====================  =====  ======  ==========  ================
``s_axis_tdata[8]``   West   Metal3  478.38      467.04
``s_axis_tdata[0]``   West   Metal3  479.22      467.88
``s_axis_tdata[11]``  West   Metal3  480.06      468.72
``s_axis_tdata[2]``   West   Metal3  481.74      470.40
``s_axis_tdata[1]``   West   Metal3  482.58      471.24
``s_axis_tdata[3]``   West   Metal3  487.62      476.28
``s_axis_tdata[9]``   West   Metal3  490.14      478.80
``s_axis_tdata[10]``  West   Metal3  490.98      479.64
``s_axis_tdata[12]``  West   Metal3  491.82      480.48
``s_axis_tdata[4]``   West   Metal3  499.38      488.04
``s_axis_tdata[13]``  West   Metal3  500.22      488.88
``s_axis_tdata[5]``   West   Metal3  501.90      490.56
``s_axis_tdata[14]``  West   Metal3  503.58      492.24
``s_axis_tdata[15]``  West   Metal3  510.30      498.96
``s_axis_tdata[6]``   West   Metal3  512.82      501.48
``s_axis_tdata[7]``   West   Metal3  515.34      504.00
``clk``               West   Metal3  570.78      559.44
``rst_n``             West   Metal3  610.26      598.92
``period_strobe``     West   Metal3  690.06      678.72
``s_axis_tvalid``     West   Metal3  690.90      679.56
``m_axis_tdata[3]``   East   Metal3  859.74      909.72
``m_axis_tdata[36]``  East   Metal3  860.58      910.56
``m_axis_tdata[2]``   East   Metal3  861.42      911.40
``m_axis_tdata[21]``  East   Metal3  862.26      912.24
``m_axis_tdata[56]``  East   Metal3  863.10      913.08
``m_axis_tdata[52]``  East   Metal3  863.94      913.92
``m_axis_tdata[34]``  East   Metal3  864.78      914.76
``m_axis_tdata[50]``  East   Metal3  865.62      915.60
``m_axis_tdata[42]``  East   Metal3  866.46      916.44
``m_axis_tdata[24]``  East   Metal3  867.30      917.28
``m_axis_tdata[19]``  East   Metal3  868.14      918.12
``m_axis_tdata[37]``  East   Metal3  868.98      918.96
``m_axis_tdata[11]``  East   Metal3  869.82      919.80
``m_axis_tdata[1]``   East   Metal3  870.66      920.64
``m_axis_tdata[35]``  East   Metal3  871.50      921.48
``m_axis_tdata[53]``  East   Metal3  872.34      922.32
``m_axis_tdata[51]``  East   Metal3  873.18      923.16
``m_axis_tdata[43]``  East   Metal3  874.02      924.00
``m_axis_tdata[32]``  East   Metal3  874.86      924.84
``m_axis_tdata[16]``  East   Metal3  875.70      925.68
``m_axis_tdata[33]``  East   Metal3  876.54      926.52
``m_axis_tdata[58]``  East   Metal3  877.38      927.36
``m_axis_tdata[26]``  East   Metal3  878.22      928.20
``m_axis_tdata[40]``  East   Metal3  879.06      929.04
``m_axis_tdata[20]``  East   Metal3  879.90      929.88
``m_axis_tdata[45]``  East   Metal3  880.74      930.72
``m_axis_tdata[8]``   East   Metal3  881.58      931.56
``m_axis_tdata[39]``  East   Metal3  882.42      932.40
``m_axis_tdata[23]``  East   Metal3  883.26      933.24
``m_axis_tdata[28]``  East   Metal3  884.10      934.08
``m_axis_tdata[4]``   East   Metal3  884.94      934.92
``m_axis_tlast``      East   Metal3  885.78      935.76
``m_axis_tdata[30]``  East   Metal3  886.62      936.60
``m_axis_tdata[12]``  East   Metal3  887.46      937.44
``m_axis_tdata[57]``  East   Metal3  888.30      938.28
``m_axis_tdata[5]``   East   Metal3  889.14      939.12
``m_axis_tdata[55]``  East   Metal3  889.98      939.96
``m_axis_tready``     East   Metal3  890.82      940.80
``m_axis_tvalid``     East   Metal3  891.66      941.64
``m_axis_tdata[18]``  East   Metal3  892.50      942.48
``m_axis_tdata[61]``  East   Metal3  893.34      943.32
``m_axis_tdata[41]``  East   Metal3  894.18      944.16
``m_axis_tdata[46]``  East   Metal3  895.02      945.00
``m_axis_tdata[49]``  East   Metal3  895.86      945.84
``m_axis_tdata[17]``  East   Metal3  896.70      946.68
``m_axis_tdata[13]``  East   Metal3  897.54      947.52
``m_axis_tdata[7]``   East   Metal3  898.38      948.36
``m_axis_tdata[29]``  East   Metal3  899.22      949.20
``m_axis_tdata[10]``  East   Metal3  900.06      950.04
``m_axis_tdata[22]``  East   Metal3  900.90      950.88
``m_axis_tdata[54]``  East   Metal3  901.74      951.72
``m_axis_tdata[0]``   East   Metal3  902.58      952.56
``m_axis_tdata[44]``  East   Metal3  903.42      953.40
``m_axis_tdata[15]``  East   Metal3  904.26      954.24
``m_axis_tdata[25]``  East   Metal3  905.10      955.08
``m_axis_tdata[59]``  East   Metal3  905.94      955.92
``m_axis_tdata[47]``  East   Metal3  906.78      956.76
``m_axis_tdata[60]``  East   Metal3  907.62      957.60
``m_axis_tdata[38]``  East   Metal3  908.46      958.44
``m_axis_tdata[31]``  East   Metal3  909.30      959.28
``m_axis_tdata[9]``   East   Metal3  910.14      960.12
``m_axis_tdata[48]``  East   Metal3  910.98      960.96
``m_axis_tdata[14]``  East   Metal3  911.82      961.80
``m_axis_tdata[63]``  East   Metal3  912.66      962.64
``m_axis_tdata[6]``   East   Metal3  913.50      963.48
``m_axis_tdata[27]``  East   Metal3  914.34      964.32
``m_axis_tdata[62]``  East   Metal3  915.18      965.16
``status[5]``         North  Metal2  688.32      688.32
``status[6]``         North  Metal2  696.96      695.04
``status[3]``         North  Metal2  704.16      700.80
``status[2]``         North  Metal2  709.92      705.60
``status[0]``         North  Metal2  713.28      708.48
``irq``               North  Metal2  725.28      718.08
``status[7]``         North  Metal2  784.32      765.12
``ring_rst_n``        North  Metal2  830.88      802.56
``ring_shift``        North  Metal2  847.68      816.00
``status[1]``         North  Metal2  861.12      826.56
``ring_in``           North  Metal2  864.48      829.44
``ring_out``          North  Metal2  868.32      832.32
``ring_update``       North  Metal2  870.72      834.24
``ring_clk``          North  Metal2  877.92      840.00
``status[4]``         North  Metal2  918.72      872.64
``test_mode``         South  Metal2  799.68      799.68
``scan_in[0]``        South  Metal2  800.64      800.64
``scan_out[0]``       South  Metal2  886.56      878.40
``scan_out[2]``       South  Metal2  887.52      879.36
``scan_out[3]``       South  Metal2  888.96      880.32
``scan_out[5]``       South  Metal2  889.92      881.28
``scan_out[6]``       South  Metal2  893.28      884.16
``scan_out[7]``       South  Metal2  894.24      885.12
``scan_out[1]``       South  Metal2  897.12      888.00
``scan_out[4]``       South  Metal2  898.56      888.96
``scan_en``           South  Metal2  913.44      902.40
``scan_in[1]``        South  Metal2  1,275.84    1,230.72
``scan_in[2]``        South  Metal2  1,284.48    1,238.40
``scan_in[3]``        South  Metal2  1,285.44    1,239.36
``scan_in[4]``        South  Metal2  1,286.40    1,240.32
``scan_in[5]``        South  Metal2  1,287.84    1,241.28
``scan_in[6]``        South  Metal2  1,288.80    1,242.24
``scan_in[7]``        South  Metal2  1,289.76    1,243.20
====================  =====  ======  ==========  ================

The pins' antenna data give a gate area of 0.3146 um2 on 33 inputs, 0.7254 um2 on ``rst_n``, 1.4508
um2 on ``clk`` and 0.2132 um2 on ``ring_clk``, and a diffusion area of 1.4136 um2 on the 84 outputs.
Note that ``test_mode`` is among the 33. It meets a sg13g2_buf_4 here where release 2.1 has a
sg13g2_buf_8 (Antenna data), so the chip's antenna check allows a shorter wire on it.
The metal area of a pin, summed over its layers, lies between 0.95 and 26.62 um2 (2.45 um2 for the
median pin). The largest is that of ``clk``, mostly Metal4 and Metal5 on the way to its root buffer.

Supply
~~~~~~

The supply pins are the TopMetal1 straps of the block grid, at the pitch and offsets of the 16-lane
grade, so each VDD strap stands 37.8 um east of a VSS strap. The wider outline holds 23 VSS straps and
22 VDD straps over its full height.

.. list-table:: Supply straps of the derivative, run handoff_rb512_01
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres from the west edge (um)
     - Extent (um)
   * - VSS
     - 23
     - 4.0
     - 75.6
     - 42.6 to 1,705.8
     - full height, 0 to 1,141.56
   * - VDD
     - 22
     - 4.0
     - 75.6
     - 80.4 to 1,668.0
     - full height, 0 to 1,141.56
   * - VDD
     - 2
     - 4.0
     -
     - 428.64 and 1,696.32
     - 1,012.41 to 1,138.00 and 778.05 to 854.91
   * - VSS
     - 1
     - 4.0
     -
     - 435.48
     - 1,012.82 to 1,138.41

The three short straps come from the SRAM grids and are pins as well. The feed points of the static
IR check follow the rule of the 16-lane grade (Supply), which assumes the chip's TopMetal2 straps of
each net every 150 um, the first 75 um above the south edge, with a TopVia2 array at each crossing of
a TopMetal1 strap of the same net. At this height that gives 8 feed points on each full-height strap
(at 75, 225, 375, 525, 675, 825, 975 and 1,125 um) and one on each short strap, 75 um above its south
end (at 1,087.41 and 853.05 um on VDD and at 1,087.82 um on VSS), or 178 on VDD and 185 on VSS,
against 155 and 156 on the outline of releases 1.2 to 2.1 (Supply), whose height takes 7 on each
full-height strap. They are written from the derivative's final DEF into
``signoff/pilotfish_rb512.power.toml``.

.. list-table:: Static IR drop of the derivative, signoff_rb512_02
   :header-rows: 1

   * - Rail
     - Workload power (sign-off)
     - Worst place (um)
     - Full load, scaled
     - 16 lanes, workload power (signoff_13)
   * - VDD
     - 0.058% (0.698 mV)
     - ``hold10424``, (24.022, 506.855)
     - 0.090%
     - 0.053%
   * - VSS
     - 0.050% (0.595 mV)
     - ``clkbuf_leaf_22_clk``, (982.8, 162.15)
     - 0.077%
     - 0.036%

Static drop is linear in current. The cells drew 28.495 mW in the workload run (30.611 mW less
2.116 mW in the SRAMs) and 44.025 mW at full load (own power check), a ratio of 1.545, which scales
the drop to the full-load column. Of the 3% limit per rail, the block's own grid is allowed 1% at
full-load power (Pilotfish-RTC specification, Release 4.0, Targets), and at least 2.9% is left to the
chip's grid above the feed points.

Power
~~~~~

The derivative's power, at the typical corner with both clocks running:

====================================================  ====================  ====================
Figure                                                512 words             16 lanes, 256 words
                                                      (signoff_rb512_02)    (signoff_13)
====================================================  ====================  ====================
Sign-off's workload run, SRAMs counted                30.611 mW             30.174 mW
Sign-off's workload run, clock network                8.22 mW               7.84 mW
Sign-off's workload run, SRAMs                        2.12 mW               2.12 mW
Full load, standard cells (own check)                 44.025 mW             43.357 mW
Full load, SRAMs (own check, estimate)                3.074 mW              3.073 mW
Tracking, 4 of 16 lanes busy (own check)              14.904 mW (33.9%)     14.617 mW (33.7%)
Idle, samples streaming, engine off (own check)       2.172 mW (4.9%)       2.131 mW (4.9%)
====================================================  ====================  ====================

Sign-off's figure lies within the derivative's limit of 31.5 mW (Pilotfish-RTC specification,
Release 4.0, Targets). It is 0.44 mW above the 16-lane grade's, of which 0.38 mW is in the clock
network, while the SRAMs draw the same. At full load the cells draw 0.67 mW more, 0.59 mW of it in
the clock network (12.016 against 11.424 mW in the clock columns of the own power check). The
percentages are those of full load, against the limits of 40% in tracking and 15% in idle. The
SRAM figures rest on the kit's power model of the macros at the typical corner alone and are
estimates.

Placing four copies
~~~~~~~~~~~~~~~~~~~

The row of four copies from west to east, all in R0 at one height, is kept, for the reasons given for
the 16-lane grade (Placing four copies). The derivative has the same 67 report signals on its east
edge and 20 signals on its west edge, so the gap between neighbours must again hold the 20 um
keep-out bands in front of the east span of one copy and the west span of the next, and
87 x 0.48 / 2 = 20.9 um for their turned wires. That is at least 60.9 um.

The recommended pitch is that of the narrowest gap, 1,782.24 um (width 1,721.28 um and a gap of
60.96 um, 127 Metal2 tracks). A chip that keeps one strap grid over the whole row takes instead the
next multiple of 75.6 um above the width and the gap, 24 strap pitches or 1,814.40 um, because 23
pitches (1,738.80 um, the 16-lane grade's pitch) leave a gap of 17.52 um, which is too narrow.

==========  ==========================  ==========================  ============
Copy        Origin at 1,782.24 um (um)  Origin at 1,814.40 um (um)  Orientation
==========  ==========================  ==========================  ============
0           0, 0                        0, 0                        R0
1           1,782.24, 0                 1,814.40, 0                 R0
2           3,564.48, 0                 3,628.80, 0                 R0
3           5,346.72, 0                 5,443.20, 0                 R0
==========  ==========================  ==========================  ============

At the recommended pitch the row is 7,068.00 x 1,141.56 um (8,068,546 um2), against 6,891.12 x
1,118.88 um (7,710,336 um2) for the 16-lane grade. The straps of the copies then do not lie on one
75.6 um grid. Each copy's straps stand 43.44 um further east on that grid than those of its western
neighbour, because 1,782.24 um is 23 strap pitches and 43.44 um. The chip's horizontal TopMetal2
straps cross every TopMetal1 strap of every copy wherever it stands, and the feed points of all four
copies lie at the same heights, so the IR figures above hold for each copy. Only the x places of the
TopVia2 arrays differ from copy to copy.

At the pitch of 1,814.40 um the gap is 93.12 um and the row 7,164.48 x 1,141.56 um (8,178,684 um2).
The first VSS strap lies 42.6 um and the first VDD strap 80.4 um from the west edge of each copy, as
in the 16-lane grade. A copy placed mirrored about its vertical axis keeps its straps on that grid
when its origin lies 27.12 um east of a multiple of 75.6 um (twice 42.6 um less the width, modulo
75.6 um).

Clocks
~~~~~~

The clocks and their periods are those of release 2.1 (Clocks). Each copy has its own trees, and each
clock pin drives one root buffer, so every clock pin is one load on the chip's tree. In the row at
the recommended pitch, the clock pins of each copy stand here:

==========  ==================================  ==================================
Copy        ``clk``, west edge (um)             ``ring_clk``, north edge (um)
==========  ==================================  ==================================
0           0, 570.78                           877.92, 1,141.56
1           1,782.24, 570.78                    2,660.16, 1,141.56
2           3,564.48, 570.78                    4,442.40, 1,141.56
3           5,346.72, 570.78                    6,224.64, 1,141.56
==========  ==================================  ==================================

At the pitch of 1,814.40 um the ``clk`` pins stand at x = 0, 1,814.40, 3,628.80 and 5,443.20 um and
the ``ring_clk`` pins at x = 877.92, 2,692.32, 4,506.72 and 6,321.12 um, at the same heights.

The arrival of each clock at the flip-flop clock pins, measured from the clock pin, comes from the own
clock-figures check of signoff_rb512_02, taken as for release 2.1 (late arrivals under the functional
constraints with their 5% derate, on the flow's parasitics with the metal fill).

.. list-table:: Clock arrival at the registers, signoff_rb512_02 layout (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``clk``
     - slow
     - 6,813
     - 1.486
     - 1.555
     - 1.644
     - 0.157
   * - ``clk``
     - fast
     - 6,813
     - 0.631
     - 0.655
     - 0.686
     - 0.055
   * - ``ring_clk``
     - slow
     - 103
     - 1.519
     - 1.542
     - 1.555
     - 0.036
   * - ``ring_clk``
     - fast
     - 103
     - 0.615
     - 0.635
     - 0.639
     - 0.024

The read-back of handoff_rb512_01 gave the virtual clocks the block's mean clock arrival, which the
views carry: 1.480 ns on ``clk`` and 1.468 ns on ``ring_clk`` at the slow corner, 0.937 and 0.915 ns
at the typical corner and 0.623 and 0.604 ns at the fast corner. These are the means of the table
above without their 5% derate, within 0.001 ns. Against the 16-lane grade (signoff_13, Clocks), the
mean arrival at slow is 0.035 ns earlier on ``clk`` (1.555 against 1.590 ns) and 0.095 ns earlier on
``ring_clk`` (1.542 against 1.637 ns), so a chip whose tree was balanced to the 16-lane grade must
balance it to the derivative's views.

In scan shift the two pins of each copy must see the same tester edge. The hold slack between the
domains in the scan-shift constraints (own shift-phase check of signoff_rb512_02) was +0.134 ns from
the ``ring_clk`` flops to the ``clk`` flops and +0.161 ns the other way at the fast corner (+0.432
and +0.444 ns at slow). At the pins of each copy ``ring_clk`` must therefore lead ``clk`` by no more
than 0.13 ns and lag it by no more than 0.16 ns, against 0.21 ns and 0.11 ns for the 16-lane grade
(Scan-shift phase).

Registers
~~~~~~~~~

Software sees the register map of the 16-lane grade with the differences below (Pilotfish-RTC
interface, 512-word report buffer derivative).

.. list-table::
   :header-rows: 1

   * - Register
     - 256-word grades
     - 512-word derivative
   * - CAPABILITY (0x0000)
     - 0x5046_0210 (16 lanes), 0x5046_020C (12 lanes)
     - 0x5046_0210, unchanged
   * - REPORT_QUEUE (0x000F), read only
     - 7:0 head word, 16:8 count of words waiting (0 to 256)
     - 8:0 head word, 18:9 count of words waiting (0 to 512), 31:19 read 0
   * - REPORT_DEPTH (0x0018), read only
     - not mapped, a read or write is rejected
     - reads 0x0000_0200 (512 words), a write is rejected
   * - table window, select 5 (report buffer)
     - words 0 to 255
     - words 0 to 511

Behind a stalled receiver the derivative's output stage holds the next report's header beside the
report that it is sending, so REPORT_QUEUE shows an odd count. With n reports waiting behind the one
in the output stage it counts 2n - 1 words, and its head is the sums word of the first waiting
report. A full stall that began at head 0 reads 0x0003_FE03 (511 words). While the receiver has taken
a header and holds off its sums beat, the output stage holds one word more and the count reads
2n - 2.

A driver tells the grades apart by reading REPORT_DEPTH. The derivative answers 0x0000_0200, and the
256-word grades reject the read. CAPABILITY does not tell the derivative from the 16-lane grade,
because its bits 31:8 keep the value that software and the bench check. The lane count is still read
from CAPABILITY bits 7:0.

Report stream
~~~~~~~~~~~~~

The receiver sees the same beats, in the same order, with the same contents and the same
``m_axis_tlast``, as from the 256-word grades. Only their cycles differ, because the derivative reads
its buffer in two cycles and its output stage keeps up to three words in flight (Pilotfish-RTC
specification, Release 4.0, Report stream timing).

.. list-table:: Report stream timing, receiver ready and output stage empty (core cycles)
   :header-rows: 1

   * - Interval
     - 256-word grades
     - 512-word derivative
   * - from the write of a report's header word into the buffer to its header beat taken
     - 7
     - 8
   * - from the header beat to the sums beat of one report
     - 2
     - 2
   * - between header beats of successive reports in a drain
     - 5
     - 4

A stalled receiver finds 257 reports kept, one in the output stage and 256 in the buffer, against
129 in the 256-word grades. At 16 lanes and a dwell of 64 that is about 1.6 ms of reports at 160 MHz,
against about 0.82 ms. A report that finds fewer than two free words in the buffer is dropped whole,
counted in REPORT_DROPS and flagged in IRQ_STATUS.REPORT_DROP, as in the 256-word grades, and the
engine never waits for the receiver. When the receiver takes beats again, it finds the beats held in
the output stage on consecutive cycles and then one beat every second cycle.
