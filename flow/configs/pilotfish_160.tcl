# The 16-lane grade. Its outline is derived in the floorplan chapter of the documentation and frozen
# with the RTL.
set config pilotfish_160
set core_width 1665.12
set core_height 1111.32
# Every signal pin stands where release 1.2 placed it.
set pin_places flow/pins_release_1.2.txt
