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

# Clock tree above the registers. Each clock pin is followed up to the port, driver by driver, and a
# cell is crossed at its clock input (a clock gate) or at its only input (a buffer or an inverter).
# Any other cell stops the report, because the netlist alone does not tell which input carries the
# clock.
set crossings {}
set branches {}
set nodes {}
proc clock_input {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::crossings $master]} {
        set inputs {}
        set clocks {}
        foreach port [get_lib_pins */$master/*] {
            if {[get_property $port direction] ne "input"} continue
            lappend inputs [get_name $port]
            if {[get_property $port is_clock]} { lappend clocks [get_name $port] }
        }
        set lib_cell [get_lib_cells */$master]
        if {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) && [llength $inputs] == 1} {
            dict set ::crossings $master [lindex $inputs 0]
        } elseif {[llength $clocks] == 1} {
            dict set ::crossings $master [lindex $clocks 0]
        } else {
            error "clock_report: $master ([get_full_name $cell]) on a clock tree is neither a buffer, an inverter nor a clock gate"
        }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq [dict get $::crossings $master]} { return $pin }
    }
    error "clock_report: [get_full_name $cell] has no [dict get $::crossings $master] pin"
}

# drivers from the port down to the one that drives the pin, with their late arrivals in nodes
proc clock_branch {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net] {
        if {[get_property $driver direction] ne "output"} continue
        set name [get_full_name $driver]
        if {![dict exists $::branches $name]} {
            set above [clock_branch [clock_input [get_cells -of_objects $driver]]]
            dict set ::nodes $name [get_property $driver arrival_max_rise]
            dict set ::branches $name [linsert $above end $name]
        }
        return [dict get $::branches $name]
    }
    set port [get_ports -of_objects $net]
    if {[llength $port] != 1} {
        error "clock_report: the clock net [get_full_name $net] has neither a driver nor a port"
    }
    set name [get_full_name $port]
    dict set ::nodes $name [get_property [sta::get_port_pin $port] arrival_max_rise]
    return [list $name]
}

proc common_part {first second} {
    set length 0
    foreach one $first other $second {
        if {$one ne $other} break
        incr length
    }
    return [lrange $first 0 [expr {$length - 1}]]
}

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
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        incr count
        set total [expr {$total + $arrival}]
        set pin_name [get_full_name $pin]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set first $pin_name }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set last $pin_name }
        dict set registers [get_full_name $cell] [list $pin_name $arrival [clock_branch $pin]]
    }
    if {$count == 0} {
        puts "CLOCK $name period [get_property $clock period] port_sinks $sinks registers 0"
        continue
    }

    # common trunk, the deepest driver on the clock path of every register
    set trunk ""
    foreach cell [dict keys $registers] {
        set branch [lindex [dict get $registers $cell] 2]
        set trunk [expr {$trunk eq "" ? $branch : [common_part $trunk $branch]}]
    }
    if {$trunk eq ""} {
        error "clock_report: the registers of $name share no clock path"
    }
    set trunk_node [lindex $trunk end]
    set trunk_arrival [dict get $nodes $trunk_node]

    # Worst pair of registers timed together, arrival of the later one less the arrival at the last
    # driver that their clock paths share. That driver is the point from which sign-off removes the
    # derate of the common clock path.
    set worst ""
    set spread ""
    set wide_pairs {}
    set timed {}
    set shared {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        set capture [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $registers $capture]} continue
        lassign [dict get $registers $capture] capture_pin capture_arrival capture_branch
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set launch [get_full_name [get_cells -of_objects $start]]
            if {![dict exists $registers $launch]} continue
            lassign [dict get $registers $launch] launch_pin launch_arrival launch_branch
            if {$launch_pin ne [get_full_name $start] || [dict exists $timed "$launch_pin $capture_pin"]} continue
            dict set timed "$launch_pin $capture_pin" 1
            set key "[lindex $launch_branch end] [lindex $capture_branch end]"
            if {![dict exists $shared $key]} {
                dict set shared $key [lindex [common_part $launch_branch $capture_branch] end]
            }
            set common [dict get $shared $key]
            set apart [expr {abs($launch_arrival - $capture_arrival)}]
            if {$apart > 0.12} {
                lappend wide_pairs [list $apart $launch_pin $capture_pin]
            }
            if {$spread eq "" || $apart > $spread} {
                set spread $apart
                set spread_pair "$launch_pin to $capture_pin"
            }
            set uncommon [expr {max($launch_arrival, $capture_arrival) - [dict get $nodes $common]}]
            if {$worst eq "" || $uncommon > $worst} {
                set worst $uncommon
                set worst_pair "$launch_pin to $capture_pin, common at $common"
            }
        }
    }

    set mean [format %.6f [expr {$total / $count}]]
    set uncommon [format %.6f [expr {$latest - $trunk_arrival}]]
    set figures "registers $count earliest $earliest mean $mean latest $latest trunk $trunk_arrival uncommon $uncommon"
    append figures " pairs [dict size $timed]"
    if {$worst ne ""} {
        append figures " paired [format %.6f $worst] spread [format %.6f $spread]"
    }
    puts "CLOCK $name period [get_property $clock period] port_sinks $sinks $figures"
    puts "  earliest at $first"
    puts "  latest at $last"
    puts "  trunk at $trunk_node"
    if {$worst ne ""} {
        puts "  worst pair $worst_pair"
        puts "  widest pair $spread_pair"
        foreach pair [lrange [lsort -real -decreasing -index 0 $wide_pairs] 0 29] {
            puts [format "  wide pair %.4f %s to %s" {*}$pair]
        }
    }
}
puts "CLOCK END"
