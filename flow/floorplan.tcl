source flow/settings.tcl
source flow/open.tcl
file mkdir $build_dir

read_physical_libraries
read_libraries
read_verilog $synth_dir/pilotfish.v
link_design $design
read_sdc $flow_sdc
set_dont_use $dont_use
set_thread_count $threads

# outline
lassign $core_margin bottom top left right
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]

# tracks on the cell grid
foreach {layer pitch} $track_pitch {
    lassign $pitch x_pitch y_pitch
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# cell and macro area against the outline
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[dict exists $scan_map [$master getName]]} {
        incr flop_count
    }
}
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, %d flops to swap" \
    $core_width $core_height $cell_area $macro_area $flop_count]

save_stage 1_floorplan
