# core clock
create_clock -name clk -period 5.555 [get_ports clk]
set_clock_uncertainty -setup 0.1667 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ring frame and the response word are held stable by the handshake while the request and
# acknowledge pass their synchronizers, so only the skew between their bits matters. One core period
# bounds it, which keeps every bit settled before the second stage samples the request.
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the crossing has no hold relation, since the two clocks are unrelated
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same bound for the response word and the acknowledge going back to the ring
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
