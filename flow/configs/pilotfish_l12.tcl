# The 12-lane derivative. Its outline is derived in the floorplan chapter of the documentation.
set config pilotfish_l12
set core_width 1598.88
set core_height 1065.96
# Pins keep release 1.2's edges and their order along each edge, in spans derived from this outline's
# macro places.
set pin_order flow/pins_release_1.2.txt
