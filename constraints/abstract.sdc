source constraints/clocks.sdc

# Scan is off in functional operation, and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
# test_mode only bypasses the reset synchronizers for the tester
set_case_analysis 0 [get_ports test_mode]

# No driving cell here: the chip's own drivers time the inputs of the views.
source constraints/ports.sdc
