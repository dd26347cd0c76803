source flow/settings.tcl
source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage 10_route both

# Plain fill only: the decap cells break Metal1 spacing (M1.b) in the kit's rules.
filler_placement $fill_cells
global_connect
check_placement

source flow/fill.tcl

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 11_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_powered.v

# timing on extracted wires, with the capacitance spread of the slow and fast corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final_nominal.spef
foreach {corner scale} $capacitance_scale {
    set source [open $build_dir/final_nominal.spef]
    set target [open $build_dir/final_$corner.spef w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $source]]
    close $source
    close $target
    read_spef -corner $corner $build_dir/final_$corner.spef
}

check_port_buffers
check_memory_clocks
report_port_registers final
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
