# The timing models take their arcs from the clocks alone. Port delays, driving cells, case analysis
# and the reset exceptions belong to the chip's SDC of each mode, and are left out here so that every
# input keeps its setup and hold arcs (the resets included) and one model serves both modes.
source constraints/clocks.sdc
