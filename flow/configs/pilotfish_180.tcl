# The 16-lane grade at 180 MHz, on release 2.1's outline, which the floorplan chapter of the
# documentation derives.
set config pilotfish_180
set core_width 1665.12
set core_height 1111.32
# Every signal pin stands where release 1.2 placed it.
set pin_places flow/pins_release_1.2.txt
