source flow/settings.tcl
source flow/open.tcl

# One line a failing endpoint, worst path only, at the slow corner. The stage and the slack bound
# come from the environment; from the clock tree on the clocks are propagated.
set stage $::env(PLAN_STAGE)
set bound [expr {[info exists ::env(PLAN_SLACK)] ? $::env(PLAN_SLACK) : 0.0}]
set output $::env(PLAN_OUT)
if {$stage ni {7_stitch 6_place}} {
    set ::clock_tree_built 1
}
open_stage $stage
if {[info exists ::env(PLAN_SPEF)]} {
    read_spef $::env(PLAN_SPEF)
} elseif {$stage in {9_groute}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        set bterm [[block] findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
        return [list [microns [$box xCenter]] [microns [$box yCenter]]]
    }
    set box [[$iterm getInst] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set handle [open $output w]
puts $handle "slack_ns,endpoint,startpoint,cells,buffers,distance_um,path_um,max_fanout,arrival_ns,clock_skew_ns"
foreach end $ends {
    # the path's pins run from the endpoint back to the clock source: keep the data part
    set pins {}
    foreach pin [[$end path] pins] {
        set pins [linsert $pins 0 $pin]
        if {[llength $pins] > 1 && [get_property $pin is_register_clock]} break
        if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} break
    }
    set cells 0
    set buffers 0
    set path_um 0.0
    set wire 0.0
    set max_fanout 0
    set previous ""
    set previous_arrival ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        lassign [location $pin] x y
        if {$previous ne ""} {
            lassign $previous px py
            set path_um [expr {$path_um + abs($x - $px) + abs($y - $py)}]
        }
        if {[get_property $pin direction] eq "output"} {
            incr cells
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                if {$fanout > $max_fanout} { set max_fanout $fanout }
            }
        }
        set previous [list $x $y]
    }
    set start [lindex $pins 0]
    set finish [lindex $pins end]
    lassign [location $start] x0 y0
    lassign [location $finish] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts $handle [format "%.4f,%s,%s,%d,%d,%.1f,%.1f,%d,%.4f,%.4f" [expr {[$end slack] * 1e9}] \
        [get_full_name $finish] [get_full_name $start] $cells $buffers $distance $path_um $max_fanout \
        [expr {[$end data_arrival_time] * 1e9}] [expr {[$end clk_skew] * 1e9}]]
}
close $handle
puts "timing_plan: [llength $ends] endpoints at or under $bound ns in $stage"
