rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x16.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sram_64x64.sv
rtl/sample_in.sv
rtl/code_gen.sv
rtl/coarse_bank.sv
rtl/scheduler.sv
rtl/fine_lane.sv
rtl/window_sum.sv
rtl/period_proc.sv
rtl/report_out.sv
rtl/reg_file.sv
rtl/ring_if.sv
rtl/pilotfish.sv
rtl/sram_512x64.sv
