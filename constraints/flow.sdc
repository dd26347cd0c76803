source constraints/clocks.sdc
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/planned_latency.sdc

# test controls
# scan_en and test_mode are left free here, so that placement and repair also see the shift paths and
# the reset bypass. Sign-off holds them by case analysis in each mode. Both are static at the core
# clock and switch only at the tester's 40 ns, so their trees get the whole core period.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0.0 $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls
