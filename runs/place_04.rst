Outline for sixteen lanes
=========================

``LANES`` went from 12 to 16, the count nearest the planned 31,000 cells. The first synthesis at 16
lanes gave 28,999 cells (28,993 standard cells and six macros) with 7,073 flops, and 557,587 um2 of
cells. The scan swap adds 14.5 um2 to each flop (sg13g2_sdfrbpq_1 for sg13g2_dfrbpq_1), so the
cells after scan take 660,253 um2. With 10,500 um2 of hold padding and 363,954 um2 of macros, the
old core of 1,600.32 x 1,065.96 um would have been 60.7% full.

The core was sized again for 56%. 1,034,707 um2 at 56% asks for 1,847,692 um2, which at 3:2 is
1,664.8 x 1,109.9 um, rounded up to 3,469 sites and 294 rows:

=====================  =========================  =========================
Figure                 LANES = 12 (place_03)      LANES = 16 (frozen)
=====================  =========================  =========================
Core (um)              1,600.32 x 1,065.96        1,665.12 x 1,111.32
Die (um)               1,609.92 x 1,073.52        1,674.72 x 1,118.88
Die area (um2)         1,728,281                  1,873,811
Cells after scan       578,630 um2                660,253 um2
Macros                 363,954 um2                363,954 um2
Starting utilization   55.9%                      55.9%
=====================  =========================  =========================

The macros keep their corners and edges, so the north and south pin gaps grew by 65 um.

First placement
---------------

The first placement on the new outline passed the check step and the floorplan check (21 of 21,
utilization 0.559 against 0.56). Placed timing at the slow corner met with 0.917 ns in the flow
constraints, with the period processor's report word as the worst end, and hold before the tree was
-0.449 ns at the SRAM data inputs::

   period_proc    0.917  u_period_proc.window[1]$_DFFE_PP0P_/Q -> u_period_proc.report_wdata[5]$_DFFE_PP0P_/D
   memory_read    0.960  u_hyp_table.u_sram/A_DOUT[18] -> u_hyp_table.rdata[18]$_DFF_PP0_/D

Every register of the report output (163) and every capture register of the report buffer (66) was
placed in the report channel, which therefore holds its logic as the design review asked. The
congestion map showed the densest region at the west end of the dwell store, where the report
channel opens and the register file meets the memories' access paths.

Later changes of the floorplan
------------------------------

Global routing on this placement overflowed at both ends of the dwell store (route_01). The dwell
store now stands 40 um off the east edge, with that strip kept for wires, and cell density is held
to 55% in the area west of the report channel's mouth. The pictures below are of the placement with
both changes. They move no figure of the outline. With them, and with the reset synchronizers kept
whole in synthesis, the placed timing in the flow constraints meets with 0.342 ns at the register
file's table address, and the starting utilization is 55.9% (660,868 um2 of cells after scan).

.. image:: place_04_layout.png

.. image:: place_04_congestion.png

The congestion map is drawn against the capacity that global routing keeps for the detailed router
(Metal2 60%, Metal3 70%, Metal4 and Metal5 85%).
