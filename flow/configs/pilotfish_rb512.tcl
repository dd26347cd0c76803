# The 16-lane grade with the 512-word report buffer. Its outline is derived in the floorplan chapter
# of the documentation: the 3:2 outline at 56% starting utilization, as large as the die-area limit
# allows in whole sites and an even number of rows, which puts the middle of the west edge on a track
# for clk (run outline_rb512_02).
set config pilotfish_rb512
add_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set core_width 1711.68
set core_height 1134.00
# The outline is fixed by the area goal, so the starting utilization is held at 56% to half a point.
set utilization_tolerance 0.005
# Legalization leaves no cell in the crossroad at any partial density. At 55% it pushed the cells
# that global placement had put there onto the crossroad's edges, where the mouth of the report
# channel filled to 97% and global routing overflowed (runs outline_rb512_01 and outline_rb512_02),
# so global placement is kept out of the crossroad as well.
set crossroad_density 0
# Pins keep release 1.2's edges and their order along each edge, in spans derived from this outline's
# macro places.
set pin_order flow/pins_release_1.2.txt
