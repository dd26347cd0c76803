12-lane outline at 3:2 and 56%
==============================

Run outline_01: ``make l12-groute l12-check-floorplan`` on commit ad56442 with the 3:2 outline, and
two trials of the crossroad's cell density on the same outline. Each trial builds from an empty
folder of its own with a copy of ``flow/configs/pilotfish_l12.tcl`` that changes the one setting
named below. The 16-lane grade was built to the same stage on the same commit for the comparison.

Outline
-------

The 12-lane netlist holds 579,547 um2 of cells after the scan swap (run synth_l12_01). With
10,500 um2 of hold padding and 363,954 um2 of macros that is 954,001 um2, which at 56% asks for a
core of 1,703,573 um2: 1,598.6 x 1,065.7 um at 3:2, rounded up to whole sites and rows.

=============================  ============================================
Core                           1,598.88 x 1,065.96 um (3,331 sites x 282 rows)
Die                            1,608.48 x 1,073.52 um, 1,726,736 um2 (goal at most 1,780,000)
Aspect ratio                   1.498
Starting utilization           0.560 (floorplan check, 21 of 21 passed)
=============================  ============================================

The macros keep their corners, edges and orientations. The code-phase table still ends at
678.24 um, and the dwell store, 40 um off the east edge, starts at 779.20 um, so the crossroad west
of the report channel's mouth is 80.96 um wide between the halos (147 um at 16 lanes). The pin stage
placed the 120 signal pins in release 1.2's order in the derived spans: west 357.32 to 657.32 um,
east 860.96 to 940.96, north 688.24 to 809.20, south 799.28 to 1,177.04.

Global route
------------

Figures of the global route stage, after the clock tree and the repairs: the overflow over the
capacity kept for detailed routing at the end of the first route and at the end of the stage, the
router's tightest area with its use of what detailed routing can fill, and the stage's slacks in
the flow's constraints (ns). Release 2.1's figures are those of the 16-lane grade on the same
commit, whose flow and RTL are release 2.1's.

==============================  ===========  ===========  ==================================  ===============
Build                           First route  End          Tightest area (um)                  Setup / hold slow
==============================  ===========  ===========  ==================================  ===============
Release 2.1, 16 lanes           8 tracks     8 tracks     (835.2, 907.2) to (864.0, 936.0),   +0.613 / +0.234
                                                          106%
3:2, crossroad density 55%      4 tracks     4 tracks     (763.2, 864.0) to (792.0, 892.8),   +0.540 / +0.244
                                                          103%
3:2, crossroad density 45%      1 track      1 track      (763.2, 849.6) to (792.0, 878.4),   +0.504 / +0.236
                                                          100%
3:2, crossroad density 35%      4 tracks     3 tracks     (763.2, 849.6) to (792.0, 878.4),   +0.706 / +0.208
                                                          100%
==============================  ===========  ===========  ==================================  ===============

Every overflowing gcell edge of the 12-lane trials lies in the crossroad or at the dwell store's
west end, and the router found free tracks on each. The hot spot is no worse than release 2.1's,
but the outline never routed without overflow. The last edge at 45%, (756.0, 842.4) to
(763.2, 849.6), has a vertical capacity of 8 tracks against 21 beside it: the VDD strap of TopMetal1
at 758.8 um drops its via stacks to the Metal1 rails through it. At 80.96 um the crossroad always
holds two of the straps, which stand every 37.8 um. At 35% two more edges overflowed on the dwell
store's west edge, at (777.6, 777.6) and (777.6, 842.4), with 5 and 3 tracks of capacity. The wider
outline of run outline_02 was tried next.

.. image:: outline_01_layout.png

.. image:: outline_01_congestion.png

The pictures are of the first trial (crossroad density 55%); the congestion map is of a global route
of the placed cells before the tree.
