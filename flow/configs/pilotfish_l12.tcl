# The 12-lane derivative. Its outline is derived in the floorplan chapter of the documentation: the
# 3:2 outline at 56% starting utilization, on which global routing of release 3.0's grid overflowed
# west of the report channel's mouth (runs outline_01 and outline_02). Release 3.1 leaves the via
# stacks out of that crossroad (run outline_03).
set config pilotfish_l12
set core_width 1598.88
set core_height 1065.96
# The outline is fixed by the area goal, so the starting utilization is held at 56% to half a point.
set utilization_tolerance 0.005
# The crossroad west of the report channel's mouth carries the nets of the 16-lane grade's in 81 um
# in place of 147 um, so it holds fewer cells.
set crossroad_density 45
# Its rails end at the dwell store's west end and are fed from the west, so the via stacks that cut
# its vertical routing capacity are left out (flow/grid.tcl).
set stack_free_regions {crossroad}
# Pins keep release 1.2's edges and their order along each edge, in spans derived from this outline's
# macro places.
set pin_order flow/pins_release_1.2.txt
