# Metal fill of the block on Metal1 to Metal5 and TopMetal1, inside the core; TopMetal2 is the chip's.
# The shapes and spaces of flow/eco_fill.json lie within the kit's fill rules (MFil and TM1Fil): 2 to
# 5 um shapes 0.6 um apart and 0.42 um from other metal on Metal2 to Metal5, where the platform's
# 1.2 um and 1.0 um left every 800 um window under the 25% that the kit asks. The platform's Metal1
# shape does not fit between the rails of a row, so Metal1 keeps to the cells' own metal.
proc add_metal_fill {} {
    set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    density_fill -rules flow/eco_fill.json
    set counts {}
    foreach fill [[ord::get_db_block] getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    foreach layer $fill_layers {
        set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
        puts "fill: $count shapes on $layer"
    }
    if {![dict size $counts]} {
        error "fill: no fill on any layer"
    }
    dict for {layer count} $counts {
        if {$layer ni $fill_layers} {
            error "fill: $count shapes on $layer, which is left to the chip"
        }
    }
}
