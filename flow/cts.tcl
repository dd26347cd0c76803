source flow/settings.tcl
source flow/open.tcl
source flow/reports.tcl
open_stage 7_spares both

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Every port that switches meets a buffer, which sign-off asks for. The stitch step has just moved
# the scan outputs to their chains, so the buffers go in here. buffer_ports passed over ring_rst_n
# once, so an input still bare gets its buffer by hand. The buffers are kept out of later repairs,
# which would otherwise merge them into the logic behind.
buffer_ports -buffer_cell $port_buffer
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 1 && [is_buffer [lindex [$net getITerms] 0]]} continue
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}port_buffer -net_name ${name}port
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}
detailed_placement

# The memories leave the tree while it is built. Balanced with the registers, their clock pins came
# up to 130 ps after their capture registers.
set memory_clocks {}
dict for {wrapper inst} [sram_instances] {
    set pin [$inst findITerm A_CLK]
    dict set memory_clocks $wrapper $pin
    $pin disconnect
}

# The trunk of clk is set here, not left to the tree builder: a buffer at the port and a buffer at
# the branch point, the middle of the box of the clock's sinks, joined by one wire. Every register's
# path shares the way across the core, and the tree is built below the branch point. Left to the
# builder, the trunk of one netlist ended at the first buffer beside the port (0.20 ns) and the part
# below it reached 1.50 ns; of another it ended two levels lower (0.38 ns).
set clock_port_net [[[block] findBTerm clk] getNet]
set x_low ""
set x_high ""
set y_low ""
set y_high ""
foreach iterm [$clock_port_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x_low eq "" || $x < $x_low} { set x_low $x }
    if {$x_high eq "" || $x > $x_high} { set x_high $x }
    if {$y_low eq "" || $y < $y_low} { set y_low $y }
    if {$y_high eq "" || $y > $y_high} { set y_high $y }
}
set branch_point [list [microns [expr {($x_low + $x_high) / 2}]] [microns [expr {($y_low + $y_high) / 2}]]]
set pin_box [lindex [[lindex [[[block] findBTerm clk] getBPins] 0] getBoxes] 0]
set root_point [list [expr {[microns [$pin_box xMax]] + 10.0}] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set trunk_buffers [list \
    [insert_buffer -net [$clock_port_net getName] -buffer_cell $clock_trunk_buffer -location $branch_point \
        -buffer_name clk_branch -net_name clk_branch] \
    [insert_buffer -net [$clock_port_net getName] -buffer_cell $clock_trunk_buffer -location $root_point \
        -buffer_name clk_root -net_name clk_trunk]]
set_dont_touch $trunk_buffers
puts [format "cts: clk trunk from (%.1f, %.1f) to the branch point (%.1f, %.1f)" {*}$root_point {*}$branch_point]
detailed_placement

# clock trees
# The unit and lane gates sit on the branch net, so the tree reaches them first and balances the
# registers behind them against the free ones. The skew bound keeps the builder from spending skew on
# timing, which would move the port registers away from the mean arrival.
# Leaf clusters are bounded in span, so that the leaf wires are short and alike. Left to the builder,
# the extracted tree spread over 0.16 ns and reached 1.46 ns below its root.
# Every level above the registers gets the wider spacing of the tree's own rule. With it on the upper
# half only, the extracted tree came 60 ps later than the builder's estimate.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_fanout -sink_clustering_max_diameter $clock_cluster_span -apply_ndr full {*}[tool_options clock_tree_synthesis]

# Each memory clock joins the tree the given steps of like polarity above the net that clocks the gate
# of its capture registers, or higher where a net has no room under the fanout limit, so that it
# leads them by the gate delay and more.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}
# The nearest net above a clock net with the same polarity: across one buffer or two inverters.
proc clock_net_above {net} {
    set inverters 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            return [expr {$inverters ? "" : [[$driver findITerm A] getNet]}]
        }
        if {![regexp {^sg13g2_inv_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {[incr inverters] == 2} {
            return $net
        }
    }
}
dict for {wrapper pin} $memory_clocks {
    set gate [[block] findInst $wrapper.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
        error "cts: no capture gate in $wrapper"
    }
    set net [[$gate findITerm CLK] getNet]
    set steps 0
    while {$steps < $memory_clock_steps || [load_count $net] >= $clock_fanout} {
        set net [clock_net_above $net]
        if {$net eq ""} {
            error "cts: no clock net of like polarity with room for the clock of $wrapper"
        }
        incr steps
    }
    $pin connect $net
    puts "cts: $wrapper clocked from [$net getName]"
}

# A clock port that still drives registers directly, as a small clock may, gets one buffer.
foreach port {clk ring_clk} {
    set net [[[block] findBTerm $port] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} { incr registers }
    }
    if {$registers} {
        insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        puts "cts: $registers registers on the $port port got a root buffer"
    }
}

# In scan shift both clocks come from the tester in phase, and the ring tree is half as deep as the
# core tree, so paths from the ring flops to the core missed hold by up to 0.29 ns. The ring tree is
# delayed at its root until its mean arrival meets the core tree's. The latencies planned before the
# tree must be gone by then: measured with them, the core tree read 0.9 ns early and the ring tree
# got no delay.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival clk slow]
set root [[[block] findBTerm ring_clk] getNet]
for {set count 0} {$count < $ring_delay_limit} {incr count} {
    set lag [expr {$core_mean - [mean_arrival ring_clk slow]}]
    if {$lag < $ring_delay_tolerance} break
    insert_buffer -net [$root getName] -buffer_cell $ring_delay_buffer \
        -buffer_name ring_clk_delay -net_name ring_clk_delay
    estimate_parasitics -placement
}
puts [format "cts: %d buffers at the ring_clk root, ring tree %.3f ns before the core tree" $count $lag]

# port budgets from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# limits, then setup and hold at both corners
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 8_cts

check_port_buffers
check_scan_enable_tree
check_memory_clocks
report_port_registers cts
report_stage_timing cts
