512-word derivative, frozen outline of 300 rows
===============================================

Run outline_rb512_02: the outline of ``pilotfish_rb512`` on 300 rows, in three trials, each ``make
CONFIG=pilotfish_rb512 BUILD=build/rb512_cand_NAME FLOW_CONFIG=build/rb512_cand_NAME/config.tcl
groute pictures`` from an empty folder, then the frozen settings in the derivative's own folder with
``make rb512-route rb512-pictures``. The frozen trial's settings file held::

    set config pilotfish_rb512
    add_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
    set core_width 1711.68
    set core_height 1134.00
    set utilization_tolerance 0.005
    set crossroad_density 0          ;# 55 in the first trial
    set pin_order flow/pins_release_1.2.txt

The third trial added ``set stack_free_regions {channel_mouth}``, the region of run outline_rb512_01.

Outline
-------

Half the die height is 3.78 um plus 1.89 um (4.5 Metal3 tracks) a row, so the middle of the west
edge, where ``clk`` stands, lies on a track only with an even number of rows. The widest core of 300
rows under the die-area limit is:

=============================  ============================================
Core                           1,711.68 x 1,134.00 um (3,566 sites x 300 rows)
Die                            1,721.28 x 1,141.56 um, 1,964,944 um2 (limit 1,965,000)
Aspect ratio                   1.508
Starting utilization           0.560 (floorplan check, 27 of 27 passed)
=============================  ============================================

The crossroad runs from 688.24 to 882.00 um across and from 762.08 to 999.00 um up, the report buffer
stands at (932.00, 946.44) and the dwell store at (892.00, 782.08). The pin stage placed ``clk`` at
570.78 um, the middle of the west edge.

Global route
------------

The figures are taken as in run outline_rb512_01.

=====================================  ===========  ===========  ==================================  ===============
Build                                  First route  End          Tightest area (um)                  Setup / hold slow
=====================================  ===========  ===========  ==================================  ===============
Release 2.1, 16 lanes                  8 tracks     8 tracks     (835.2, 907.2) to (864.0, 936.0),   +0.613 / +0.234
                                                                 106%
Crossroad 55%, stacks in               12 tracks    6 tracks     (619.2, 835.2) to (648.0, 864.0),   +0.593 / +0.266
                                                                 111%
Crossroad 0%, stacks in (frozen)       0            0            (806.4, 662.4) to (835.2, 691.2),   +0.509 / +0.233
                                                                 95%
Crossroad 0%, stacks out of the        0            0            (1,656.0, 792.0) to                 +0.512 / +0.229
channel's mouth                                                  (1,684.8, 820.8), 96%
=====================================  ===========  ===========  ==================================  ===============

At 55% the legalizer again emptied the crossroad onto its edges: the strip beside the report buffer
filled to 94%, and the overflow at the end of the stage lay in it (five edges at 900.0 um across,
849.6 to 907.2 um up, and one at the report buffer's corner), while the tightest area lay 40 um west
of the crossroad. At 0% the strip holds 58% of its
area and global routing ends without overflow after the first route and after the repairs, with the
tightest area at 95% against release 2.1's 106%. The via stacks of the channel's mouth were not
needed on this outline, so the derivative names no region for them. Fast corner at the end of the
stage: setup +1.504, hold +0.100 ns.

The outline is frozen with the crossroad at 0% in ``flow/configs/pilotfish_rb512.tcl``. The frozen
build in ``build/rb512`` has the same placed DEF as the trial.

.. image:: outline_rb512_02_layout.png

.. image:: outline_rb512_02_congestion.png

The pictures are of the frozen build: the placement, and the congestion map of a global route of the
placed cells before the tree. The 55% trial's map is ``outline_rb512_02_a55_congestion.png``.
Unchecked: the third trial was run before the frozen one and only shows that the stack rule is not
needed here; no other crossroad density was tried.
