run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
grid_01,grid,,,,,,,Metal5 straps over the rows; the grid builder left rails without a via stack
place_01,placed,0.617,0.000,-0.495,,,610170,first RTL; kit technology LEF; sign-off could not read the DEF
place_02,placed,-0.058,-0.064,-0.477,,,612971,platform views; scan_en at half the period in the flow constraints
place_03,placed,0.890,0.000,-0.461,0,,610468,scan_en and test_mode at 0 ns in the flow constraints
check_01,placed,,,,,,,check step on a copy with an unmatched constraint and a turned macro; failed as it should
