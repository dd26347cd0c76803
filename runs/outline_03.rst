12-lane outline at 3:2 and 56%, via stacks left out of the crossroad
====================================================================

Run outline_03: ``make CONFIG=pilotfish_l12 BUILD=build/cand_NAME FLOW_CONFIG=... groute pictures``
from empty build folders, on the working tree of commit 39a51b2 with the grid, macro and settings
changes of the next commit, in two trials that differ in one setting, the crossroad's cell density.
Each trial's settings file held::

    set config pilotfish_l12
    set core_width 1598.88
    set core_height 1065.96
    set crossroad_density 45          ;# 55 in the second trial
    set pin_order flow/pins_release_1.2.txt
    set stack_free_regions {crossroad}

The outline is that of run outline_01: core 1,598.88 x 1,065.96 um, die 1,608.48 x 1,073.52 um,
1,726,736 um2, starting utilization 0.560.

Cause, from runs outline_01 and outline_02
------------------------------------------

The dwell store closes Metal1 to Metal4 over 784.48 um, so every vertical wire between the report
channel and the south of the core passes one of its two ends: the crossroad at its west end, or
the 40 um strip at the east edge, which the narrow-gap rule keeps for wires alone. On the 3:2
outline the crossroad is 80.96 um wide between the halos (688.24 to 769.20 um) and holds two of the
TopMetal1 straps, VSS at 721.0 to 725.0 um and VDD at 758.8 to 762.8 um. Each dropped a via stack
to every rail of its net. The last overflowing edge of run outline_01 at 45%, (756.0, 842.4) to
(763.2, 849.6), had 8 tracks of vertical capacity against 21 beside it, under the VDD strap's
stacks. The rails there run from the west edge of the core to the dwell store's west halo, so with
the stacks in the crossroad left out they are fed from the west alone.

The change
----------

The grid stage now leaves out the via stacks in the regions that ``stack_free_regions`` names. The
crossroad is found from the macro halos in the layout (``macro_halos`` and ``crossroad_region`` in
``flow/open.tcl``), the same rectangle as the macro stage's density blockage: 688.24 to 769.20 um
across and 766.60 to 930.96 um up. A stack goes only where every point of its rail stays within
``rail_feed_reach`` (250 um) of a remaining stack; a rail with no stack outside the regions keeps
its own. In both trials the grid stage printed::

    grid: region crossroad at 688.24 766.6 769.2 930.96
    grid: 44 via stacks left out, 0 rails kept theirs; farthest rail point from a feed 129.72 um (bound 250.00)

No via or Metal5 patch of either supply net is left with its centre in the crossroad (read from the
grid stage's database). The Metal5 straps and via stacks over the memories are untouched.

Global route
------------

Figures of the global route stage, taken as in runs outline_01 and outline_02: overflow over the
capacity kept for detailed routing at the end of the first route and at the end of the stage, the
router's tightest area with its use of what detailed routing can fill, and the stage's slacks in
the flow's constraints (ns, slow corner).

==================================  ===========  ===========  ==================================  ===============
Build                               First route  End          Tightest area (um)                  Setup / hold slow
==================================  ===========  ===========  ==================================  ===============
Release 3.0, 41.76 um wider, 35%    0            0            (806.4, 748.8) to (835.2, 777.6),   +0.433 / +0.209
(run outline_02)                                              101%
3:2, stacks in, 45% (outline_01)    1 track      1 track      (763.2, 849.6) to (792.0, 878.4),   +0.504 / +0.236
                                                              100%
3:2, stacks out, 55%                0            1 track      (763.2, 864.0) to (792.0, 892.8),   +0.545 / +0.247
                                                              101%
3:2, stacks out, 45%                0            0            (763.2, 849.6) to (792.0, 878.4),   +0.514 / +0.236
                                                              99%
==================================  ===========  ===========  ==================================  ===============

At 45% global routing ends without overflow after the first route and after the repairs, and the
tightest area, at the dwell store's north-west corner, is at 99% against release 3.0's 101%. At 55%
the repairs left one horizontal edge at the same corner, (770.4, 856.8) to (777.6, 864.0), one
track over its adjusted capacity of 27, with free tracks. The two edges on the dwell store's west
side at x 777.6 um that overflowed at 35% in run outline_01 did not overflow in either trial. Fast
corner at the end of the stage at 45%: setup +1.496, hold +0.100 ns. The 3:2 outline at 45% is
taken for release 3.1 (``flow/configs/pilotfish_l12.tcl``).

The grid lever alone cleared the overflow, so the dwell store's place, the code-phase table's place
and the halo on the dwell store's top edge were left as in release 3.0, and no setting was added
for them.

.. image:: outline_03_layout.png

.. image:: outline_03_congestion.png

The pictures are of the 45% trial: the placement, and the congestion map of a global route of the
placed cells before the tree. The 55% trial's map is ``outline_03_a55_congestion.png``.
