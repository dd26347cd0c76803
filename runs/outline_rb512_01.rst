512-word derivative, first outline at 3:2 and 56%
==================================================

Run outline_rb512_01: the first outline of ``pilotfish_rb512``, built to global route in five
trials. The first trial is ``make rb512-groute rb512-pictures`` on the derivative's settings file as
first written; each later trial is ``make CONFIG=pilotfish_rb512 BUILD=build/rb512_cand_NAME
FLOW_CONFIG=build/rb512_cand_NAME/config.tcl groute pictures`` from an empty folder, with a copy of
the settings file that changes the settings named in the table. The first synthesis of the
derivative was the same for all of them.

Outline
-------

The netlist holds 656,085 um2 of cells after the scan swap. With 10,500 um2 of hold padding and
420,876 um2 of macros that is 1,087,461 um2, which at 56% asks for 1,941,895 um2. A 3:2 core rounded
up to whole sites and rows (3,556 x 301) gives a die of 1,965,938 um2, over the limit of 1,965,000
um2, so the widest core of 301 rows under the limit was taken:

=============================  ============================================
Core                           1,705.92 x 1,137.78 um (3,554 sites x 301 rows)
Die                            1,715.52 x 1,145.34 um, 1,964,854 um2 (limit 1,965,000)
Starting utilization           0.560 (floorplan check, 21 of 21 passed)
=============================  ============================================

The macro stage placed the report buffer at (926.24, 950.22) and the dwell store 100 um below it at
(886.24, 785.86). The crossroad ran from 688.24 to 876.24 um across and from 765.86 to 1,002.78 um
up, and a strip 40 um wide was left between it and the report buffer's halo (876.24 to 916.24 um).

Global route
------------

Overflow over the capacity kept for detailed routing after the first route and at the end of the
stage, the router's tightest area with its use of what detailed routing can fill, and the stage's
slacks in the flow's constraints at the slow corner (ns). Release 2.1's figures are those of the
16-lane grade's global route stage in the cache (``build/flow/9_groute.log``, GRT-9010 and
GRT-9011)::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (835.2, 907.2) (864.0, 936.0) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

=====================================  ===========  ===========  ==================================  ===============
Build                                  First route  End          Tightest area (um)                  Setup / hold slow
=====================================  ===========  ===========  ==================================  ===============
Release 2.1, 16 lanes                  8 tracks     8 tracks     (835.2, 907.2) to (864.0, 936.0),   +0.613 / +0.234
                                                                 106%
Crossroad 55%, stacks in               12 tracks    23 tracks    (907.2, 892.8) to (936.0, 921.6),   +0.455 / +0.257
                                                                 108%
Crossroad 55%, stacks out of the       4 tracks     1 track      (878.4, 892.8) to (907.2, 921.6),   +0.497 / +0.267
crossroad and the channel's mouth                                107%
Crossroad 0%, stacks out of the        0            0            (878.4, 849.6) to (907.2, 878.4),   +0.464 / +0.249
crossroad and the channel's mouth                                102%
Crossroad 0%, stacks in                0            0            (878.4, 849.6) to (907.2, 878.4),   +0.411 / +0.251
                                                                 96%
The same, with the spare stage that    1 track      1 track      (878.4, 849.6) to (907.2, 878.4),   +0.426 / +0.250
leaves covered tiles out                                         97%
Crossroad 0%, stacks out of the        0            0            (878.4, 849.6) to (907.2, 878.4),   +0.458 / +0.249
channel's mouth                                                  99%
=====================================  ===========  ===========  ==================================  ===============

Cause
-----

In the first trial every overflowing edge lay on the TopMetal1 straps at 874.2 um (the dwell
store's west end) and 912.0 um (the strip beside the report buffer), between 842 and 950 um up.
Their via stacks cut the vertical capacity to 8 tracks and the horizontal one to 22 or 23. Leaving
the stacks out of the crossroad and of the strip (a region of the channel's mouth, defined for this
trial and not kept) cut the overflow to one track but moved the tightest area only by a point.

The congestion follows the cells. The crossroad held no cell after the stitch step, while the global
placement before it had put 739 cells there (31% of its area, read from the placement stage's
database of the second trial). The legalizer moves every cell out of the partial blockage, to the
nearest free rows, and the strip beside the crossroad filled to 97% of its area (309 cells), against
86% in the next 44 um of the channel and 55% further east. The 16-lane grade shows the same: its
crossroad is empty in its final DEF, and its channel mouth, where its own hot spot lies, is at 96% in
its placed DEF. The mouth of this derivative is
twice as tall as the 16-lane grade's, because the report buffer reaches 72.56 um further down.

.. image:: outline_rb512_01_mouth_layout.png

The placement of the first trial around the crossroad (650 to 1,000 um across, 740 to 1,040 um up):
the crossroad is empty and the strip between it and the report buffer is full.

The change
----------

At a crossroad density of 0 the macro stage makes the crossroad a plain blockage, which global
placement sees as well, so the cells that it held spread at the placer's target density instead of
piling up at its edges. With the stacks in, global routing then ended without overflow and the
tightest area was at 96%. The spare stage was changed between the fourth and the fifth trial: the
three tiles of the top row that the taller report buffer covers whole had each got a cluster at a
point on the core's edge, whose cells spread over up to 236 um; they now get none. With that stage
one horizontal edge at (900.0, 864.0), in the mouth beside the strap at 912.0 um, stayed one track
over its adjusted capacity of 22, and leaving the 19 stacks of that strap in the strip out cleared
it::

    grid: region channel_mouth at 876.24 860.22 916.24 1002.78
    grid: 19 via stacks left out, 0 rails kept theirs; farthest rail point from a feed 87.60 um (bound 250.00)

This outline was not frozen. The middle of its west edge, 572.67 um, lies between two Metal3 tracks,
so the pin stage placed ``clk`` at 572.88 um, off the middle that the floorplan chapter's pin rule
asks for. Run outline_rb512_02 takes the outline of 300 rows.

.. image:: outline_rb512_01_layout.png

.. image:: outline_rb512_01_congestion.png

The pictures are of the first trial: the placement, and the congestion map of a global route of the
placed cells before the tree. Not checked: the trials were not routed in detail, and the strip's
density and the crossroad's count were read from the DEF and database of the first two trials only.
