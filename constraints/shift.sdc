# tester clocks, in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly
set_case_analysis 1 [get_ports test_mode]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# every port at half the shift period
set core_inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid period_strobe m_axis_tready scan_in[*]}]
set_input_delay {*}$tester_clock -max 20.0 $core_inputs
set_input_delay {*}$tester_clock -min 0.0 $core_inputs
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast status[*] irq scan_out[*]}]
set_output_delay {*}$tester_clock -max 20.0 $core_outputs
set_output_delay {*}$tester_clock -min 0.0 $core_outputs
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]
