source flow/settings.tcl
source flow/open.tcl
open_stage 2_macros

set die [[block] getDieArea]
set srams [sram_instances]

proc edges_of {wrapper} {
    set box [[dict get $::srams $wrapper] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Each group goes to the gap that faces its logic: the north pins between the code table and the
# report buffer, the report stream at the mouth of the report channel, the scan pins between the two
# south tables and the sample pins in the middle of the west edge.
lassign [edges_of u_code_table] - - code_east -
lassign [edges_of u_report_buf] report_west report_bottom - -
lassign [edges_of u_dwell_store] - - - dwell_top
lassign [edges_of u_hyp_table] - - hyp_east -
lassign [edges_of u_trig_table] trig_west - - -
lassign $west_pin_span west_low west_high
set margin 10.0

set regions [dict create \
    west  "left:$west_low-$west_high" \
    east  "right:[expr {$dwell_top + $side_halo}]-[expr {$report_bottom - $margin}]" \
    north "top:[expr {$code_east + $margin}]-[expr {$report_west - $margin}]" \
    south "bottom:[expr {$hyp_east + $margin}]-[expr {$trig_west - $margin}]"]

# The clock pin faces the middle of the core, where the trunk of its tree ends. At 630 um its root
# wire turned 130 um south on the way.
set clock_y [expr {([$die yMin] + [$die yMax]) / 2}]
place_pin -pin_name clk -layer [dict get $pin_layers horizontal] -location [list 0 [microns $clock_y]] \
    -pin_size {0.2 0.72} -force_to_die_boundary

foreach {side patterns} $pin_sides {
    set names [lsearch -all -inline -exact -not [ports_of $patterns] clk]
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    puts "pins: [llength $names] on the $side edge at [dict get $regions $side]"
}

place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
    -min_distance 2 -min_distance_in_tracks

set unplaced 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}

save_stage 3_pins
