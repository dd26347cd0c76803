# gatesyn script: synth.tcl FILELIST OUTDIR
lassign $argv file_list out_dir

source flow/settings.tcl

set_thread_count $threads

# libraries, macros last
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Probe and keeper cells have metal on every layer. The plain gate has no test enable, so only
# sg13g2_slgcp_1 may gate a clock.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources from the file list, relative to its own folder
set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir $line]
    }
}
close $handle
# the configuration's macros (NAME=VALUE words), from its design file
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top pilotfish {*}$defines {*}$sources

# Registers stay as written, so that the register check at sign-off can pair every flop with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers keep the form of their test_mode mux. Built freely, the ring reset's mux
# took a consensus term (ring_rst_n and the synchronized reset) that test_mode held at 0 does not
# cut, so the raw reset reached the ring registers past the synchronizer.
set_dont_touch {u_reset_core u_reset_ring}

# register-bank gates below the instantiated ones
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff constraints/flow.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/pilotfish.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
