# neighbouring logic
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# west edge: sample stream and period strobe
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid period_strobe}]
set_input_delay {*}$core_clock -max 3.2 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs

# east edge: report stream
set_input_delay {*}$core_clock -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.9 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# north edge: register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# north edge: status and interrupt
set status_outputs [get_ports {status[*] irq}]
set_output_delay {*}$core_clock -max 2.9 $status_outputs
set_output_delay {*}$core_clock -min 0.0 $status_outputs

# south edge: scan data at half the core period
set_input_delay {*}$core_clock -max 2.7775 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2.7775 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# reset start points
# The zero input delay on the clock that samples each reset only gives its paths a start point.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# Both resets are sampled by a two-flop synchronizer in their own domain on assertion and release,
# so no register sees them asynchronously. The bound keeps the wire from the pin to the first stage
# within one period of the clock that samples it.
set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
# the ring reset, bounded by the ring clock period for the same reason
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports ring_rst_n]
