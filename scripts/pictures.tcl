source flow/settings.tcl
set out_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
set prefix [expr {[info exists ::env(PICTURE_PREFIX)] ? $::env(PICTURE_PREFIX) : ""}]
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file

# placement with macros, halos and pins
save_image -width 1000 -display_option {{Nets/*} false} $out_dir/${prefix}layout.png

# routing demand from a global route of the placed cells, which a routed layout does not need
if {![info exists ::env(PICTURE_ROUTED)]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_report_file $out_dir/${prefix}congestion.rpt
    save_image -width 1000 -display_option {{Layers/*} false} -display_option {{Heat Maps/Routing Congestion} true} \
        $out_dir/${prefix}congestion.png
}
