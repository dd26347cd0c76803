12-lane outline, 41.76 um wider at 54.5%
========================================

Run outline_02: the same stages as run outline_01 on commit ad56442, with the wider outline and
three settings of the crossroad's cell density. The last is the frozen outline of the derivative.

Outline
-------

=============================  ============================================
Core                           1,640.64 x 1,065.96 um (3,418 sites x 282 rows)
Die                            1,650.24 x 1,073.52 um, 1,771,566 um2 (goal at most 1,780,000)
Aspect ratio                   1.537
Starting utilization           0.545 (floorplan check, 21 of 21 passed)
=============================  ============================================

The height is that of the 3:2 outline; the width grows by 41.76 um, all of which goes to the
crossroad: the dwell store now starts at 820.96 um, and the crossroad is 122.72 um wide between the
halos. The south pin span ends 41.76 um further east (799.28 to 1,218.80 um), and the north span
runs from 688.24 to 850.96 um.

Global route
------------

The figures are taken as in run outline_01.

==============================  ===========  ===========  ==================================  ===============
Build                           First route  End          Tightest area (um)                  Setup / hold slow
==============================  ===========  ===========  ==================================  ===============
Release 2.1, 16 lanes           8 tracks     8 tracks     (835.2, 907.2) to (864.0, 936.0),   +0.613 / +0.234
                                                          106%
Wider, crossroad density 55%    2 tracks     1 track      (820.8, 878.4) to (849.6, 907.2),   +0.668 / +0.249
                                                          101%
Wider, crossroad density 45%    1 track      1 track      (806.4, 748.8) to (835.2, 777.6),   +0.576 / +0.239
                                                          99%
Wider, crossroad density 35%    0            0            (806.4, 748.8) to (835.2, 777.6),   +0.433 / +0.209
                                                          101%
==============================  ===========  ===========  ==================================  ===============

At 55% and 45% the one edge left lay at the dwell store's west end, (828.0, 849.6) to
(835.2, 856.8), where the VDD strap at 834.4 um drops its via stacks. At 35% global routing ends
without overflow, both after the first route and after the repairs, and the tightest area, south of
the dwell store's west end, is at 101% against release 2.1's 106%. The outline is frozen with the
crossroad at 35% in ``flow/configs/pilotfish_l12.tcl``.

.. image:: outline_02_layout.png

.. image:: outline_02_congestion.png

The pictures are of the frozen trial (crossroad density 35%).
