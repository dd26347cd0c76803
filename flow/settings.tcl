set design pilotfish
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
# The platform's views come first, as sign-off reads them. Memories that the platform lacks come from
# the kit. Memory Liberty always comes from the kit, because the platform's copies of the 256x64 and
# 64x64 views give A_DOUT a max_capacitance of 6.4e-14 pF (64 fF written in farads).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_gds $platform/gds/sg13g2_stdcell.gds
set layer_map $platform/sg13g2.map
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
proc view_of {kind name} {
    set folders [list $::platform/$kind $::kit/sg13g2_sram/$kind]
    if {$kind eq "lib"} {
        set folders [lreverse $folders]
    }
    foreach folder $folders {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "settings: no $kind view $name"
}

# Each memory's views follow those of the memories before it. A configuration that adds a memory with
# add_sram_master leaves the views of the shared ones where they are.
set sram_masters {}
set sram_lefs {}
set sram_gds {}
proc add_sram_master {master} {
    lappend ::sram_masters $master
    lappend ::sram_lefs [view_of lef $master.lef]
    lappend ::sram_gds [view_of gds $master.gds]
    lappend ::slow_libs [view_of lib ${master}_slow_1p08V_125C.lib]
    lappend ::fast_libs [view_of lib ${master}_fast_1p32V_m55C.lib]
}
foreach master {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
} {
    add_sram_master $master
}
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp}
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set synth_dir [expr {[info exists ::env(SYNTH_BUILD)] ? $::env(SYNTH_BUILD) : "build/synth"}]

# floorplan
set site CoreSite
set core_margin {3.78 3.78 4.80 4.80}
set target_utilization 0.56
# about two lanes of RTL change either way
set utilization_tolerance 0.03
set hold_padding_area 10500
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42}
                 Metal5 {0.48 0.42} TopMetal1 {2.28 2.28} TopMetal2 {4.0 4.0}}

# macros
# Each entry is the wrapper instance, the corner or edge it keeps to, and its orientation.
set macro_plan {
    u_cand_list   {north_west R0}
    u_code_table  {north_after_cand_list R0}
    u_report_buf  {north_east R0}
    u_dwell_store {below_report_channel R0}
    u_hyp_table   {south_west MX}
    u_trig_table  {south_east MX}
}
set macro_gap 20.0
set report_channel 100.0
# The dwell store stands off the east edge, so that wires between the report channel and the south
# of the core can pass it on both ends. Flush with the edge, both ends overflowed at global route.
set dwell_store_east_gap 40.0
set pin_halo 20.0
set side_halo 10.0
set narrow_gap 60.0
set crossroad_density 55

# pins
set pin_sides {
    west  {clk rst_n s_axis_tdata* s_axis_tvalid period_strobe}
    east  {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}
    north {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out status* irq}
    south {scan_en test_mode scan_in* scan_out*}
}
set pin_layers {horizontal Metal3 vertical Metal2}
# release 1.2's spans (floorplan chapter), from which the spans of another outline are derived
set reference_pin_spans {west {380.0 680.0} east {906.32 986.32} north {688.24 875.44} south {799.28 1243.28}}

# scan
set scan_chains 8
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_gate_master sg13g2_slgcp_1
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set macro_strap_layer Metal5
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
# Regions where the via stacks from the rails to TopMetal1 are left out (flow/grid.tcl), and the
# farthest that a point of a rail may then lie from its nearest stack. None in the 16-lane grade.
set stack_free_regions {}
set rail_feed_reach 250.0

# placement
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set place_density 0.62
set place_seed 1

# clock tree
set port_buffer sg13g2_buf_4
# The fanout limit of the cells' Liberty (8) holds on clock nets too.
# A buffer is two inverters, so a tree of inverters passes half as many cell stages for the same
# fanout: with buffers the part of the clk tree below its trunk came to 1.225 ns, over the 1.167 ns
# budget, and with inverters to 1.08 to 1.11 ns.
set clock_buffers {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_root_buffer sg13g2_buf_16
# The trunk of clk, from a buffer at the port to a buffer at the branch point in the middle of the
# clock's sinks (flow/cts.tcl).
set clock_trunk_buffer sg13g2_buf_16
set clock_fanout 8
# Each memory clock joins the tree this many steps of like polarity (a buffer or two inverters) above
# the net that clocks its capture gate. On the capture gate's own net the memories of the tree of
# inverters led their capture registers by 0.37 to 0.45 ns, under the bounds of four macros.
set memory_clock_steps 1
# The registers of each clock gate are clustered apart from the others', and the gated groups of a
# lane lie interleaved, so leaves of at most 60 um held 4.6 registers on average. At 90 um they hold
# about 6.2, with a quarter fewer leaf buffers.
set clock_cluster_span 90
# The builder's bound sits under the skew budget (0.1167 ns at 5.555 ns) by what routing adds to its
# estimate, which it gave as about 47 ps on this tree.
set clock_max_skew 0.07
set small_clock_buffer sg13g2_buf_4
set read_flop_clock_buffer sg13g2_buf_2
set read_flop_window 0.03
set free_leaf_buffer sg13g2_buf_2
set free_leaf_window 0.03
# The clock tree evened out on the global routes (flow/groute.tcl): the cells on the clock paths of
# the latest and the earliest registers move along these size chains, one step at a time, while the
# spread between the means of the latest and the earliest registers shrinks.
set balance_chains {
    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set balance_tail 40
set balance_depth 10
set balance_rounds 300
set ring_delay_buffer sg13g2_buf_2
set ring_delay_tolerance 0.05
set ring_delay_limit 24
set hold_margin 0.1
# Setup is repaired past zero, because the flow's extraction with the metal fill read 0.08 to 0.10 ns
# worse than without it.
set setup_margin 0.15
# Slew limit of the flow's own repairs, in ns, under the cells' own. Read muxes across the die kept
# single small gates on 0.1 pF wires, with slews over 1.5 ns, whose extracted delay came 0.5 ns over
# the estimate of the global routes.
set repair_max_slew 0.6
set hold_buffer sg13g2_dlygate4sd3_1

# routing
# Capacity kept back on each layer. Metal2 holds the cell pins and fills first, so it gives most.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# extraction
# Sign-off extracts once with the kit's rules and scales the capacitance by corner.
set capacitance_scale {slow 1.12 fast 0.88}

# hand-off
# The views are timed without a driving cell on the inputs, since the chip's own drivers time them.
set abstract_sdc constraints/abstract.sdc

# the configuration's own outline and pins (flow/configs/NAME.tcl), last, so that it may set anything above
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/configs/pilotfish_180.tcl"}]
source $config_file
