Function checks after the even-queue case
=========================================

Run function_rb512_02: ``signoff run signoff/pilotfish_rb512.toml --only
lock,design,bench,coverage,mutants --out build/rb512/so_function35`` on the working tree of commit
8e587db with the case files and model of commit fddba3c, beside other runs::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 19 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 201 s
   SIGNOFF PARTIAL pilotfish_rb512 (not signed off): 5 passed

Mutants: 27 of 30 (90%) and 19 of 20 in control logic (95%), against 26 of 30 in run
function_rb512_01. The survivors are 4, 6, 18 and 110, the 16-lane grade's survivors 3, 5, 16 and
109 in code that the depth does not touch::

   survivor 4 (all): rtl/clock_gate.sv:11: '~rst_n' inverted, in the logic of gen_lane[9].u_lane.u_lane_gate.gated_clk
   survivor 6 (all): rtl/reset_sync.sv:19: u_reset_ring.rst_in_n stuck at 1 at pin A1 of u_reset_ring.u_bypass
   survivor 18 (all): rtl/sram_256x16.sv:46: u_code_table.read_done stuck at 1
   survivor 110 (control): rtl/period_proc.sv:500: 'dec_accumulate | dec_taken' stuck at 1 in 'at[12] && (dec_accumulate | dec_taken)', in the logic of u_period_proc.stage_active

Survivor 29 of run function_rb512_01 (``u_reg_file.report_count[3]`` stuck at 0 in STATUS.REPORTS)
is caught by the registers run's new last phase: six reports behind a stalled receiver, REPORT_QUEUE
0x130B (9 words), one header taken, STATUS read with exactly 8 words waiting (REPORT_QUEUE 0x110C).
The same change made by hand in a copy of the RTL (``{report_count[REPORT_AW:4], 1'b0,
report_count[2:0]} != '0``) fails the registers run under the project's simulator::

   ERROR registers cycle 369480 word 297: ring read of 0002 gave data 0000007b, expected 000000fb
   registers: 1 checks failed
   BENCH FAIL

The registers run now takes 371,320 cycles (346,304 before) and receives 138 reports. The bench's
twelve runs took 20 s together in sign-off's figure.
