# core clock
create_clock -name clk -period 5.555 [get_ports clk]

# register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# neighbours' clocks
# Port budgets count from the mean clock arrival at the block's registers. The chip's registers on
# the other side of each port are balanced to that arrival. They stand here as virtual clocks, which
# the chip gives the latency of its own tree at each corner.
create_clock -name clk_io -period 5.555
create_clock -name ring_clk_io -period 50.0
set_clock_uncertainty -setup 0.1667 [get_clocks {clk clk_io}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_io}]
set_clock_uncertainty -setup 1.5 [get_clocks {ring_clk ring_clk_io}]
set_clock_uncertainty -hold 0.05 [get_clocks {ring_clk ring_clk_io}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock crossings
# The ring frame and the response word are held stable by the handshake, and one core period bounds
# the skew between their bits. No crossing has a hold relation, because the two clocks are unrelated.
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks {ring_clk ring_clk_io}] -to [get_clocks {clk clk_io}]
set_false_path -hold -from [get_clocks {ring_clk ring_clk_io}] -to [get_clocks {clk clk_io}]
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks {clk clk_io}] -to [get_clocks {ring_clk ring_clk_io}]
set_false_path -hold -from [get_clocks {clk clk_io}] -to [get_clocks {ring_clk ring_clk_io}]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# west edge: sample stream and period strobe
set_input_delay -clock clk_io -max 3.2 [get_ports {s_axis_tdata[*] s_axis_tvalid period_strobe}]
set_input_delay -clock clk_io -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid period_strobe}]

# east edge: report stream
set_input_delay -clock clk_io -max 3.9 [get_ports m_axis_tready]
set_input_delay -clock clk_io -min 0.0 [get_ports m_axis_tready]
set_output_delay -clock clk_io -max 3.9 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock clk_io -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# north edge: register ring
set_input_delay -clock ring_clk_io -max 20.0 [get_ports {ring_in ring_shift ring_update}]
set_input_delay -clock ring_clk_io -min 0.0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay -clock ring_clk_io -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk_io -min 0.0 [get_ports ring_out]

# north edge: status and interrupt
set_output_delay -clock clk_io -max 2.9 [get_ports {status[*] irq}]
set_output_delay -clock clk_io -min 0.0 [get_ports {status[*] irq}]

# south edge: scan data at half the core period
set_input_delay -clock clk_io -max 2.7775 [get_ports {scan_in[*]}]
set_input_delay -clock clk_io -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_io -max 2.7775 [get_ports {scan_out[*]}]
set_output_delay -clock clk_io -min 0.0 [get_ports {scan_out[*]}]

# resets
# Each reset meets a two-flop synchronizer in its own domain. The bound keeps the wire to the first
# stage within one period of the clock that samples it, and the zero delay only gives it a start.
set_input_delay -clock clk_io 0.0 [get_ports rst_n]
set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk_io 0.0 [get_ports ring_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
