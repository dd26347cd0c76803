source flow/settings.tcl
source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage 8_cts both
# Wire estimates from the extraction rules: on the global routes they came within 0.02 ns of the
# extracted clock arrivals, apart from an offset common to all registers. Without them, registers of
# one tree read 0.04 ns early to 0.10 ns late.
estimate_from_extraction_rules $extraction_rules

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# The read flop of each memory sits on the net above its capture gate, which the tree may bring early
# for the gate's own subtree. One that came 0.09 ns ahead of the mean arrival was the early end of the
# widest timed pairs. The global routes give its extracted arrival to within 0.04 ns, where the
# placement estimate after the tree did not, so each read flop more than the window ahead of the
# mean gets a buffer of its own here. The read flop is found back from the capture gate's enable,
# because the two-cycle wrapper of the 512-word buffer drives the gate from a second flop.
proc read_flop {wrapper} {
    set gate [[block] findInst $wrapper.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
        error "groute: no capture gate in $wrapper"
    }
    set nets [list [[$gate findITerm GATE] getNet]]
    set found {}
    for {set index 0} {$index < [llength $nets] && $index < 32} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::scan_masters} {
                if {[regexp "^\\\\?${wrapper}\\." [$inst getName]]} { lappend found [$inst getName] }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "groute: no single read flop in $wrapper ($found)"
    }
    return [get_pins [string trimleft [lindex $found 0] \\]/CLK]
}

set core_mean [mean_arrival clk slow]
global_route -start_incremental
foreach wrapper [dict keys [sram_instances]] {
    set flop [read_flop $wrapper]
    lassign [clock_arrival $flop slow] early late
    set ahead [expr {$core_mean - ($early + $late) / 2}]
    if {$ahead > $read_flop_window} {
        insert_buffer -load_pins $flop -buffer_cell $read_flop_clock_buffer \
            -buffer_name ${wrapper}_read_clock -net_name ${wrapper}_read_clock
    }
    puts [format "groute: read flop of %s %.3f ns ahead of the mean%s" $wrapper $ahead \
        [expr {$ahead > $read_flop_window ? ", buffered" : ""}]]
}

# Registers behind no clock gate hang on chains of single tree buffers, which move in steps of about
# 0.13 ns at slow, so a leaf of them can come up to 0.10 ns ahead of the mean. One such leaf holds the
# core reset register, which starts paths to every register. Each leaf of ungated registers alone
# that comes more than the window ahead gets a buffer.
set ungated {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    set leaf [[[[block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    set net $leaf
    set gated 0
    while {!$gated} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set gated [expr {[[$driver getMaster] getName] eq $clock_gate_master}]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set net [$input getNet]
    }
    if {!$gated} {
        dict lappend ungated [$leaf getName] $pin
    }
}
dict for {name pins} $ungated {
    if {[llength [[[block] findNet $name] getITerms]] != [llength $pins] + 1} continue
    set total 0.0
    foreach pin $pins {
        lassign [clock_arrival $pin slow] early late
        set total [expr {$total + ($early + $late) / 2}]
    }
    set ahead [expr {$core_mean - $total / [llength $pins]}]
    if {$ahead > $free_leaf_window} {
        insert_buffer -net $name -buffer_cell $free_leaf_buffer -buffer_name ${name}_delay -net_name ${name}_delayed
    }
    puts [format "groute: leaf %s of %d ungated registers %.3f ns ahead of the mean%s" $name [llength $pins] $ahead \
        [expr {$ahead > $free_leaf_window ? ", buffered" : ""}]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The tree builder balances in whole cells, and its registers lay 0.16 to 0.18 ns apart on the
# extracted wires. Here the tree is evened out on the global routes, whose estimates from the
# extraction rules come within 0.02 ns of the extracted arrivals apart from a common offset. In each
# round the cells on the clock paths of the latest registers of clk try one size larger, and those
# of the earliest one size smaller, from the leaf up across the clock gates; a change stays only
# if the spread between the mean of the latest and the mean of the earliest registers shrinks and
# the whole span does not grow. The rounds end when no change pays.
proc clock_pins {clock} {
    return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]
}
proc arrival_tails {pins tail} {
    set list {}
    foreach pin $pins {
        lappend list [list [get_property $pin arrival_max_rise] $pin]
    }
    set list [lsort -real -index 0 $list]
    set early [lrange $list 0 [expr {$tail - 1}]]
    set late [lreverse [lrange $list end-[expr {$tail - 1}] end]]
    set early_sum 0.0
    set late_sum 0.0
    foreach item $early { set early_sum [expr {$early_sum + [lindex $item 0]}] }
    foreach item $late { set late_sum [expr {$late_sum + [lindex $item 0]}] }
    return [dict create early [expr {$early_sum / $tail}] late [expr {$late_sum / $tail}] \
        early_pins [lmap item $early {lindex $item 1}] late_pins [lmap item $late {lindex $item 1}] \
        first [lindex $list 0 0] last [lindex $list end 0]]
}
proc size_chain {master} {
    foreach chain $::balance_chains {
        set index [lsearch -exact $chain $master]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return {}
}
# the sizable cells on a register's clock path, from its leaf up, across clock gates, short of the
# trunk
proc path_cells {pin} {
    set net [[[[block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    set cells {}
    while {[llength $cells] < $::balance_depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver getName] in $::trunk_names} break
        set master [[$driver getMaster] getName]
        if {$master eq $::clock_gate_master} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![llength [size_chain $master]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}
proc balance_tree {clock} {
    set pins [clock_pins $clock]
    set tails [arrival_tails $pins $::balance_tail]
    set start $tails
    set tried [dict create]
    set kept 0
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set improved 0
        foreach {side step} {late 1 early -1} {
            set cells {}
            foreach pin [dict get $tails ${side}_pins] {
                foreach cell [path_cells $pin] {
                    if {$cell ni $cells} { lappend cells $cell }
                }
            }
            foreach cell $cells {
                set name [$cell getName]
                lassign [size_chain [[$cell getMaster] getName]] chain index
                set next [expr {$index + $step}]
                if {$next < 0 || $next >= [llength $chain] || [dict exists $tried "$name $next"]} continue
                dict set tried "$name $next" 1
                replace_cell [get_cells $name] [lindex $chain $next]
                set trial [arrival_tails $pins $::balance_tail]
                if {[dict get $trial late] - [dict get $trial early] < [dict get $tails late] - [dict get $tails early] - 0.0005
                    && [dict get $trial last] - [dict get $trial first] <= [dict get $tails last] - [dict get $tails first] + 0.002} {
                    set tails $trial
                    incr kept
                    set improved 1
                    break
                }
                replace_cell [get_cells $name] [lindex $chain $index]
            }
        }
        if {!$improved} break
    }
    puts [format "groute: %s evened out by %d sizes in %d rounds: %.3f to %.3f ns (tails %.3f to %.3f), was %.3f to %.3f (tails %.3f to %.3f)" \
        $clock $kept $round [dict get $tails first] [dict get $tails last] [dict get $tails early] [dict get $tails late] \
        [dict get $start first] [dict get $start last] [dict get $start early] [dict get $start late]]
}
set trunk_names {}
set net [[[block] findBTerm clk] getNet]
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    lappend trunk_names [[[lindex $loads 0] getInst] getName]
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
global_route -start_incremental
balance_tree clk
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# repair on the routed wires
global_route -start_incremental
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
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
