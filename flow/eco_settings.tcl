# ECO on the routed release-1.0 database

# An ECO repairs hold on extracted wires, and with the flow's margin of 0.1 ns it would buffer kept
# paths that signed off at 0.07 ns. It only keeps new paths clear of the 0.05 ns by which extraction
# moved them.
set eco_hold_margin 0.05

# Extraction read the new paths 0.6 ns slower than their global routes (the flow saw the same on
# release 1.0), so repair before detailed routing aims that far above zero. Kept paths start above
# 1.3 ns there and are not touched by it.
set eco_setup_margin 0.7

# repair may spend more area on the few new paths than the flow's default allows
set eco_area_per_period 20

# On extracted wires repair may only size, buffer and swap pins, since its other moves gave nothing
# there, and it aims a little above zero for sign-off's own extraction.
set eco_extracted_margin 0.1

# slew of the new nets for repair, in ns; the mux of the read response otherwise kept single gates on
# 0.1 pF wires at over 1 ns
set eco_max_slew 1.0

# Space of metal fill from the clock wires on their own layer, in um (the fill rules' 0.42 elsewhere),
# and the layers whose clock wires keep it; the layer above a clock wire keeps fill off its footprint.
set eco_clock_fill_space 1.0
set clock_layers_filled_apart {Metal3 Metal4 Metal5}
