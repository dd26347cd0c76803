source flow/settings.tcl
source flow/open.tcl
open_stage 5_grid

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# slew, load and fan-out repair on the placed wires, so that placed timing reads driven nets
estimate_parasitics -placement
repair_design

save_stage 6_place
