source flow/settings.tcl
source flow/open.tcl

read_db $build_dir/7_stitch.odb
read_libraries
set_thread_count $threads

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "check: FAIL $text"
}

# A query that finds nothing means a constraint that matches nothing, so the queries are wrapped
# while the constraints are read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::plain_$command
    proc $command {args} [string map [list @ $command] {
        set found [::plain_@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "@ $args"
        }
        return $found
    }]
}
read_sdc $flow_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename ::plain_$command $command
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# unconstrained endpoints, missing port delays, unclocked registers
check_setup -verbose > $build_dir/check_setup.rpt
set handle [open $build_dir/check_setup.rpt]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    fail "timing setup is not clean:\n$setup_text"
}

# macros
set core [[block] getCoreArea]
set grid [expr {round(0.005 * [[block] getDbUnitsPerMicron])}]
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != [llength $macro_plan] / 2} {
    fail "[llength $macros] macros found, [expr {[llength $macro_plan] / 2}] planned"
}

# supplies
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "$unconnected supply pins in all are unconnected"
}
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply grid of $net: $message"
    }
    if {![llength [[[block] findNet $net] getBTerms]]} {
        fail "supply net $net has no block pin"
    }
}

# Scan enables, through the buffer tree that placement builds. An odd number of inverters on the
# way inverts the enable, which counts as a fault.
proc enable_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops 0
set off_enable 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_map $master]} {
        fail "flop [$inst getName] was not swapped to a scan flop"
    }
    if {$master ni $scan_masters && $master ne $clock_gate_master} continue
    if {$master in $scan_masters} { incr flops }
    if {[enable_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr off_enable
        if {$off_enable <= 10} {
            fail "test enable of [$inst getName] is not on scan_en"
        }
    }
}
if {$off_enable > 10} {
    fail "$off_enable test enables in all are not on scan_en"
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $build_dir/check.rpt w]
puts $handle [format "core_um %.2f %.2f" [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $handle "scan_flops $flops"
puts $handle "failures [llength $failures]"
foreach text $failures {
    puts $handle "fail $text"
}
close $handle

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/timing.rpt
report_tns -digits 3 >> $build_dir/timing.rpt
report_worst_slack -min -digits 3 >> $build_dir/timing.rpt
report_checks -path_delay max -group_path_count 12 -format end -digits 3 >> $build_dir/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $build_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $build_dir/timing.rpt

# functional operation, with scan and the reset bypass held off as in sign-off
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3 > $build_dir/timing_func.rpt
report_tns -digits 3 >> $build_dir/timing_func.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $build_dir/timing_func.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $build_dir/timing_func.rpt

# worst path into each kind of endpoint that the plan names as a risk
set endpoints {
    memory_read   {*.rdata*}
    lane_sum      {gen_lane*acc_*}
    coarse_sum    {u_coarse_bank.acc_*}
    period_proc   {u_period_proc.*}
    report_output {u_report_out.m_axis_*}
}
set handle [open $build_dir/timing_kinds.rpt w]
foreach {kind pattern} $endpoints {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
    if {![llength $pins]} {
        puts $handle [format "%-14s no endpoint matches %s" $kind $pattern]
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts $handle [format "%-14s %8.3f  %s -> %s" $kind [get_property $path slack] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $clock_gate_master" *] -filter "name == GATE"]
set path [lindex [find_timing_paths -to $gates -path_delay max -group_path_count 1] 0]
puts $handle [format "%-14s %8.3f  %s -> %s" gate_enable [get_property $path slack] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
close $handle

if {[llength $failures]} {
    error "check: [llength $failures] failures, listed in $build_dir/check.rpt"
}
puts "check: clean"
