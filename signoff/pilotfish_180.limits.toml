kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 180 MHz speed grade; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.1667]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge: sample stream and period strobe
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "period_strobe"]
modes = ["func"]
input_ns = [0.0, 3.2]

# east edge: report stream
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 3.9]

# north edge: register ring, status and interrupt
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["status", "irq"]
modes = ["func"]
output_ns = [0.0, 2.9]

# scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# neighbouring logic on the chip
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# one hypothesis every 255 x dwell / lanes cycles
[[goal]]
figure = "hypothesis_rate"
value = "bench_hypothesis_cycles * bench_lanes / (255.0 * bench_dwell_periods)"
max = 1.0

# the outline of the 140 MHz block, so that the chip's four slots stay as they are
[[goal]]
figure = "die_area_um2"
max = 1874000

# power of the workload run at the typical corner, SRAMs included: the 160 MHz grade's 30.17 mW
# scaled to 180 MHz is 33.9 mW, and the rest is left for the repair of the faster clock
[[goal]]
figure = "power_mw"
max = 36.0
