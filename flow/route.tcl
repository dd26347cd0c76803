source flow/settings.tcl
source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage 9_groute both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage 10_route
