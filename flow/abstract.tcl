source flow/settings.tcl
source flow/open.tcl
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(HANDOFF_DIR)
# file names of the views, while the cell keeps the design's name
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
file mkdir $out_dir
set_thread_count $threads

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

write_timing_model -library_name ${view}_$corner $out_dir/${view}_$corner.lib

proc gaps {low high notches} {
    set found {}
    foreach notch [lsort -integer -index 0 $notches] {
        lassign $notch start end
        if {$start > $low} {
            lappend found [list $low $start]
        }
        set low [expr {max($low, $end)}]
    }
    if {$low < $high} {
        lappend found [list $low $high]
    }
    return $found
}

proc lef_number {dbu} {
    set text [string trimright [string trimright [format %.3f [microns $dbu]] 0] .]
    if {$text eq ""} {
        return 0
    }
    return $text
}

# abstract
# The writer's own obstructions follow the block's wiring and leave gaps between its shapes, which
# the chip's router would take. Every layer up to the supply pins is therefore closed over the whole
# outline, less a notch at each signal pin that is one spacing wider than the pin along the edge,
# and less the supply pins on the top layer.
if {$corner eq "slow"} {
    write_abstract_lef $out_dir/$view.lef

    set die [[block] getDieArea]
    set die_left [$die xMin]
    set die_bottom [$die yMin]
    set die_right [$die xMax]
    set die_top [$die yMax]
    set top_level [[[ord::get_db] getTech] findLayer $top_supply_layer]
    set obstruction_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top_level getRoutingLevel]} {
            lappend obstruction_layers [$layer getName]
        }
    }

    set notches {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                set name [$layer getName]
                if {[$box yMin] == $die_bottom} {
                    dict lappend notches $name [list south [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}] [$box yMax]]
                } elseif {[$box yMax] == $die_top} {
                    dict lappend notches $name [list north [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}] [expr {$die_top - [$box yMin]}]]
                } elseif {[$box xMin] == $die_left} {
                    dict lappend notches $name [list west [expr {[$box yMin] - $space}] [expr {[$box yMax] + $space}] [$box xMax]]
                } elseif {[$box xMax] == $die_right} {
                    dict lappend notches $name [list east [expr {[$box yMin] - $space}] [expr {[$box yMax] + $space}] [expr {$die_right - [$box xMin]}]]
                } else {
                    error "abstract: pin [$bterm getName] does not meet the die edge"
                }
            }
        }
    }

    # The supply pins stay open on their own layer, where the chip's vias land on them.
    set straps {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_supply_layer} {
                    dict lappend straps [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    set rectangles {}
    foreach name $obstruction_layers {
        if {$name eq $top_supply_layer} {
            if {$straps eq ""} {
                error "abstract: no supply pins on $top_supply_layer"
            }
            foreach span [gaps $die_left $die_right [dict keys $straps]] {
                dict lappend rectangles $name [list [lindex $span 0] $die_bottom [lindex $span 1] $die_top]
            }
            dict for {columns pieces} $straps {
                foreach span [gaps $die_bottom $die_top $pieces] {
                    dict lappend rectangles $name [list [lindex $columns 0] [lindex $span 0] [lindex $columns 1] [lindex $span 1]]
                }
            }
            continue
        }
        if {![dict exists $notches $name]} {
            dict lappend rectangles $name [list $die_left $die_bottom $die_right $die_top]
            continue
        }
        set depth [tcl::mathfunc::max {*}[lmap notch [dict get $notches $name] {lindex $notch 3}]]
        set edges {south {} north {} west {} east {}}
        foreach notch [dict get $notches $name] {
            dict lappend edges [lindex $notch 0] [lrange $notch 1 2]
        }
        set inner_bottom [expr {$die_bottom + $depth}]
        set inner_top [expr {$die_top - $depth}]
        set inner_left [expr {$die_left + $depth}]
        set inner_right [expr {$die_right - $depth}]
        dict lappend rectangles $name [list $inner_left $inner_bottom $inner_right $inner_top]
        foreach span [gaps $die_left $die_right [dict get $edges south]] {
            dict lappend rectangles $name [list [lindex $span 0] $die_bottom [lindex $span 1] $inner_bottom]
        }
        foreach span [gaps $die_left $die_right [dict get $edges north]] {
            dict lappend rectangles $name [list [lindex $span 0] $inner_top [lindex $span 1] $die_top]
        }
        foreach span [gaps $inner_bottom $inner_top [dict get $edges west]] {
            dict lappend rectangles $name [list $die_left [lindex $span 0] $inner_left [lindex $span 1]]
        }
        foreach span [gaps $inner_bottom $inner_top [dict get $edges east]] {
            dict lappend rectangles $name [list $inner_right [lindex $span 0] $die_right [lindex $span 1]]
        }
    }

    set obstruction "  OBS\n"
    foreach name $obstruction_layers {
        append obstruction "    LAYER $name ;\n"
        foreach rectangle [dict get $rectangles $name] {
            append obstruction "      RECT [join [lmap value $rectangle {lef_number $value}] { }] ;\n"
        }
    }
    append obstruction "  END\n"

    set handle [open $out_dir/$view.lef]
    set text [read $handle]
    close $handle
    set start [string first "\n  OBS\n" $text]
    set end [string first "\nEND $design\n" $text]
    if {$start < 0 || $end < $start || [string range $text $end-6 $end] ne "\n  END\n"} {
        error "abstract: no obstruction section at the end of $design in $out_dir/$view.lef"
    }
    set text [string replace $text [expr {$start + 1}] $end $obstruction]
    set handle [open $out_dir/$view.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "abstract: [llength $obstruction_layers] layers closed, [llength [concat {*}[dict values $notches]]] pin notches"
}
