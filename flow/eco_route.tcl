source flow/settings.tcl
source flow/open.tcl
source flow/eco_settings.tcl
source flow/eco_keep.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_db $::env(ECO_IN)
read_corner_libraries
read_sdc $::flow_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $::threads

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# nets that the logic and spare stages changed
set changed {}
foreach path [split $::env(ECO_CHANGES)] {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "net"} {
            set net [[block] findNet [lindex $line 1]]
            if {$net ne "NULL"} {
                dict set changed $net 1
            }
        }
    }
    close $handle
}
set changed_names [lmap net [dict keys $changed] {$net getName}]
puts "ECO route: [dict size $changed] changed nets"

# The router knows the changed nets by their changed pins, so each is reconnected in the incremental
# window. Kept cells are locked, so that repair moves only what it adds.
global_route -start_incremental
foreach net [dict keys $changed] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $net
    }
}
foreach name $changed_names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

estimate_parasitics -placement
report_stage_timing eco_before_repair

# Kept cells are locked, so that repair moves only what it adds. The new nets have no global route
# yet, so the first round repairs on placement estimates, and the second on the global routes.
proc lock_kept {} {
    set kept {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    return $kept
}
proc unlock {kept} {
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}

set kept [lock_kept]
set old_nets [keep_old_nets]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
release_old_nets $old_nets
unlock $kept
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing eco_groute_before_repair

global_route -start_incremental
set kept [lock_kept]
set old_nets [keep_old_nets]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
release_old_nets $old_nets
unlock $kept
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing eco_groute

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# A trial that holds the clock wires routes the changed nets in a scratch session instead.
if {[info exists ::env(ECO_HOLD_DEF)]} {
    write_def $::env(ECO_HOLD_DEF)
} else {
    lassign $signal_layers bottom_layer top_layer
    detailed_route -output_drc $build_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    save_stage e3_route
}
