source flow/settings.tcl
source flow/open.tcl
set case $::env(ANTENNA_CASE)
set top_dir $::env(ANTENNA_DIR)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set_thread_count $threads

# The data case reads the hand-off LEF, the bare case a copy of it without any antenna statement.
read_lef $tech_lef
read_lef $cell_lef
read_lef [dict get [list data $::env(HANDOFF_DIR)/$view.lef bare $top_dir/${view}_bare.lef] $case]
read_def $top_dir/antenna_top.def
make_tracks

set handle [open $top_dir/antenna_$case.txt w]
puts $handle "check [check_antennas -verbose -report_file $top_dir/antenna_${case}_check.rpt]"

# repair, route the diodes in, check again
if {$case eq "data"} {
    set_routing_layers -signal Metal2-Metal5
    global_route
    puts $handle "repair [repair_antennas $antenna_cell -diode_only]"
    detailed_route
    puts $handle "recheck [check_antennas -verbose -report_file $top_dir/antenna_${case}_recheck.rpt]"
    write_def $top_dir/antenna_${case}_routed.def
}
close $handle
