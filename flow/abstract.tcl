source flow/settings.tcl
source flow/open.tcl
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# One corner a session: with both loaded, a view can take the other corner's delays.
read_db $build_dir/11_final.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out_dir/$design.lef
    write_sdc -map_hpins $out_dir/$design.sdc
}
