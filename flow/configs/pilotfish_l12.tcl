# The 12-lane derivative. Its outline is derived in the floorplan chapter of the documentation and
# was frozen on global routes of 12-lane placements (runs outline_01 and outline_02): the 3:2 outline
# at 56% overflowed west of the report channel's mouth, and this one is 41.76 um wider, at 54.5%.
set config pilotfish_l12
set core_width 1640.64
set core_height 1065.96
# The crossroad west of the report channel's mouth carries the nets of the 16-lane grade's in 123 um
# in place of 147 um, so it holds fewer cells.
set crossroad_density 35
# Pins keep release 1.2's edges and their order along each edge, in spans derived from this outline's
# macro places.
set pin_order flow/pins_release_1.2.txt
