source flow/settings.tcl
source flow/open.tcl

# One corner a session, so that no arrival takes the other corner's delays. The SPEF must be of the
# same corner (final_slow.spef or final_fast.spef).
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    error "clock_report: CLOCK_CORNER is $corner, not slow or fast"
}

read_physical_libraries
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# utilization of the core by cells and macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "UTILIZATION %.2f" [expr {100.0 * $used / $core_area}]]
puts "CORNER $corner"

# Latency at every flip-flop clock pin, late arrival at the corner read. Memory clock pins are left
# out because the tree makes them lead their capture registers on purpose.
# The timing is updated first, because a pin property read before that crashes the tool.
report_tns
foreach clock [all_clocks] {
    set name [get_name $clock]
    set net [$block findNet $name]
    set sinks [expr {$net eq "NULL" ? -1 : [llength [$net getITerms]]}]
    set earliest ""
    set latest ""
    set count 0
    set total 0.0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        incr count
        set total [expr {$total + $arrival}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set first [get_full_name $pin] }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set last [get_full_name $pin] }
    }
    if {$count == 0} {
        puts "CLOCK $name period [get_property $clock period] port_sinks $sinks registers 0"
        continue
    }
    set mean [format %.6f [expr {$total / $count}]]
    puts "CLOCK $name period [get_property $clock period] port_sinks $sinks registers $count earliest $earliest mean $mean latest $latest"
    puts "  earliest at $first"
    puts "  latest at $last"
}
puts "CLOCK END"
