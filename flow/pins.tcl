source flow/settings.tcl
source flow/open.tcl
open_stage 2_macros

# Every signal pin stands where release 1.2 placed it, so that the chip's slots for the block stay as
# they are. The list was written from release 1.2's hand-off LEF; the supply pins come with the grid.
set handle [open $pin_places]
set placed 0
foreach line [split [read $handle] \n] {
    if {![string match "PIN *" $line]} continue
    lassign $line - name direction use layer side x0 y0 x1 y1
    if {$use in {POWER GROUND}} continue
    if {[get_ports -quiet $name] eq ""} {
        error "pins: $name of $pin_places is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $handle
puts "pins: $placed placed from $pin_places"

set unplaced 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}

save_stage 3_pins
