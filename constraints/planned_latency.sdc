# clock latencies before the tree
# With ideal clocks, a memory read loses the lead that its macro's clock has over the capture
# registers (about 0.45 ns), and a clock gate's enable gains the advance of the gate's own clock pin
# (about 0.5 ns). Until the tree is built, the registers (those behind a clock gate through the
# gate's output), each macro clock pin and each clock gate's clock pin take the early and late
# arrivals of release 2.1's tree at the slow corner, from
# constraints/planned_tree.tcl. Once the tree is built the propagated clocks replace them, and these
# latencies are taken off again, since the flow reads its constraints a second time.
source constraints/planned_tree.tcl
# a gate with no figure of its own takes that of the gate it was split from
set planned_gate_sources {
    u_report_out.u_beat_gate.u_cell/CLK u_report_out.u_out_gate.u_cell/CLK
}

set planned_pins {}
foreach {name times} $tree_memories {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { lappend planned_pins $pin $times }
}
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set name [get_full_name $pin]
    if {[dict exists $planned_gate_sources $name]} { set name [dict get $planned_gate_sources $name] }
    if {![dict exists $tree_gates $name]} {
        error "planned_latency: clock gate pin [get_full_name $pin] has no arrival in release 2.1's tree"
    }
    lappend planned_pins $pin [dict get $tree_gates $name]
    # A latency on a pin of an ideal clock also holds for every sink behind it: the gate's output
    # gives its registers back the registers' arrival, so that only the enable sees the gate's own.
    lappend planned_pins [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] $tree_registers
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency [get_clocks clk]
    foreach {pin times} $planned_pins { unset_clock_latency $pin }
} else {
    set_clock_latency -min [lindex $tree_registers 0] [get_clocks clk]
    set_clock_latency -max [lindex $tree_registers 1] [get_clocks clk]
    foreach {pin times} $planned_pins {
        set_clock_latency -min [lindex $times 0] $pin
        set_clock_latency -max [lindex $times 1] $pin
    }
}
