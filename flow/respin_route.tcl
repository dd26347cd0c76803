source flow/settings.tcl
source flow/open.tcl
source flow/eco_open.tcl
source flow/reports.tcl
source flow/respin_settings.tcl
set ::clock_tree_built 1
open_database $::env(RESPIN_IN) both
source $::env(RESPIN_PLAN)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "respin: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "respin: no instance $name"
    }
    return $inst
}

proc place_of {inst} {
    return "[$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# cells and places before, compared at the end
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [place_of $inst]
}

# The fill on Metal1 to Metal5 is made anew after routing, and would stand in the router's way.
# TopMetal1 and its fill are not part of the respin.
set removed 0
foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getName] in $respin_fill_layers} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "respin: $removed fill shapes taken out on $respin_fill_layers"

# the spares' connections, made inside the router's incremental window
global_route -start_incremental
set touched {}
set changes [open $::env(RESPIN_CHANGES) w]
foreach fix $respin_fixes {
    set spare [find_inst [dict get $fix spare]]
    if {[[$spare getMaster] getName] ne [dict get $fix cell]} {
        error "respin: [$spare getName] is [[$spare getMaster] getName], the plan expects [dict get $fix cell]"
    }
    $spare setDoNotTouch 0
    lassign [dict get $fix load] load_name load_pin
    set load [[find_inst $load_name] findITerm $load_pin]
    set old_net [$load getNet]
    if {[$old_net getName] ne [dict get $fix was]} {
        error "respin: $load_name/$load_pin is on [$old_net getName], the plan expects [dict get $fix was]"
    }
    dict set touched [$old_net getName] $old_net

    dict for {pin source} [dict get $fix inputs] {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        set driver [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? [[$term getInst] getName] : [continue]}}] 0]
        if {![string match "spare_c[dict get $fix cluster]_tie*" $driver]} {
            error "respin: [$spare getName]/$pin is on [$tie getName], driven by $driver, not by its cluster's tie"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        dict set touched [$tie getName] $tie
        set net [find_net $source]
        $iterm connect $net
        dict set touched [$net getName] $net
        puts $changes "pin [$spare getName]/$pin from [$tie getName] to [$net getName]"
    }

    lassign [dict get $fix output] pin net_name
    set net [odb::dbNet_create [block] $net_name]
    $net setSigType SIGNAL
    [$spare findITerm $pin] connect $net
    $load disconnect
    $load connect $net
    dict set touched $net_name $net
    puts $changes "pin [$spare getName]/$pin to $net_name"
    puts $changes "pin $load_name/$load_pin from [$old_net getName] to $net_name"
    puts "respin: [$spare getName] ([dict get $fix cell], cluster [dict get $fix cluster]) drives $load_name/$load_pin"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $changes "net $name"
}
close $changes
global_route -end_incremental
puts "respin: [dict size $touched] nets touched"

# A diode would be a new cell, so antennas are checked here and left to the router's own avoidance.
estimate_parasitics -global_routing
report_stage_timing respin_groute

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/respin_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [check_antennas -report_file $build_dir/respin_antennas.rpt]
puts "respin: $violations antenna violations"
if {$violations > 0} {
    error "respin: $violations antenna violations after routing, and a metal-only fix may add no diode"
}

# no cell added, removed, moved or resized
set after {}
foreach inst [[block] getInsts] {
    dict set after [$inst getName] [place_of $inst]
}
if {[dict size $after] != [dict size $before]} {
    error "respin: [dict size $before] cells before and [dict size $after] after"
}
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        error "respin: $name changed from $place"
    }
}
puts "respin: [dict size $after] cells, each in its place"
save_stage r1_route
