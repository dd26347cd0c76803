source flow/settings.tcl
source flow/open.tcl
source flow/eco_settings.tcl
source flow/eco_keep.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage e3_route both

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted wires, as the final stage has them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_timing_nominal.spef
foreach {corner scale} $capacitance_scale {
    set source [open $build_dir/eco_timing_nominal.spef]
    set target [open $build_dir/eco_timing_$corner.spef w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $source]]
    close $source
    close $target
    read_spef -corner $corner $build_dir/eco_timing_$corner.spef
}
report_stage_timing eco_extracted

# Repair on the routed wires. Kept cells are locked, so that only the cells that repair adds or
# resizes move, and the nets that it changes lose their wires and are routed again.
set kept {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
global_route -start_incremental
set_opt_config -area_per_period $eco_area_per_period
set old_nets [keep_old_nets]
repair_design
repair_timing -setup -setup_margin $eco_extracted_margin -sequence "size,buffer,swap"
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
release_old_nets $old_nets
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_timing_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage 10_route
