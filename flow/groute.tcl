source flow/settings.tcl
source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage 8_cts both

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $build_dir/groute_antennas.rpt

save_stage 9_groute

check_port_buffers
report_stage_timing groute
