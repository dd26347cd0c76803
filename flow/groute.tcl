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

# The builder balances in steps of whole buffers, and its leaves of up to 8 registers lay up to
# 0.14 ns apart on the extracted wires. A leaf buffer whose registers come later than the mean of all
# leaves by more than the window takes the next larger size, in rounds, so that the latest leaves
# close in on the rest.
proc leaf_arrivals {clock} {
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
        set net [[[[block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        dict lappend leaves [$driver getName] [lindex [clock_arrival $pin slow] 1]
    }
    return $leaves
}
for {set round 0} {$round < $late_leaf_rounds} {incr round} {
    set leaves [leaf_arrivals clk]
    set total 0.0
    set count 0
    dict for {name arrivals} $leaves {
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    set leaf_mean [expr {$total / $count}]
    global_route -start_incremental
    set sized 0
    dict for {name arrivals} $leaves {
        set total 0.0
        foreach arrival $arrivals { set total [expr {$total + $arrival}] }
        set mean [expr {$total / [llength $arrivals]}]
        set index [lsearch -exact $late_leaf_sizes [[[[block] findInst $name] getMaster] getName]]
        if {$mean > $leaf_mean + $late_leaf_window && $index >= 0 && $index < [llength $late_leaf_sizes] - 1} {
            replace_cell [get_cells $name] [lindex $late_leaf_sizes [expr {$index + 1}]]
            incr sized
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "groute: round %d, %d of %d leaves more than %.3f ns after their mean of %.3f ns sized up" \
        $round $sized [dict size $leaves] $late_leaf_window $leaf_mean]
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
