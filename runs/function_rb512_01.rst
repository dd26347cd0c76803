Function checks of the 512-word derivative
==========================================

Run function_rb512_01: ``signoff run signoff/pilotfish_rb512.toml --only
lock,design,bench,coverage,mutants --out build/rb512/so_function`` on commit 596212b, the first
commit with the derivative's twelve case files::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 19 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  mutants      2 of 2 items passed, 212 s
   SIGNOFF PARTIAL pilotfish_rb512 (not signed off): 5 passed

Coverage 99.17% of lines and 98.27% of branches; mutants 26 of 30 and 18 of 20 in control logic.
The twelve bench runs took 21.0 s together (sign-off's figure; the runs' own times: workload 0.73,
tracking 0.74, idle 0.10, registers 2.96, lags 0.80, backpressure 3.43, gaps 0.61, reset_core 2.34,
reset_ring 1.88, coalesce_count 3.79, coalesce_timeout 2.37, coalesce_meet 1.33 s).

Survivors of the draw::

   survivor 4 (all): rtl/clock_gate.sv:11: '~rst_n' inverted, in the logic of gen_lane[9].u_lane.u_lane_gate.gated_clk
   survivor 6 (all): rtl/reset_sync.sv:19: u_reset_ring.rst_in_n stuck at 1 at pin A1 of u_reset_ring.u_bypass
   survivor 18 (all): rtl/sram_256x16.sv:46: u_code_table.read_done stuck at 1
   survivor 29 (all): rtl/reg_file.sv:523: u_reg_file.report_count[3] stuck at 0 in 'report_count != '0' (STATUS.REPORTS)
   survivor 102 (control): rtl/report_out.sv:148: u_report_out.arriving stuck at 0 in 'skid2_valid | arriving' (skid_take)
   survivor 110 (control): rtl/period_proc.sv:500: 'dec_accumulate | dec_taken' stuck at 1 in 'at[12] && (dec_accumulate | dec_taken)'

Survivors 4, 6, 18 and 110 are the 16-lane grade's survivors 3, 5, 16 and 109 (Pilotfish-RTC
verification plan, Mutants that survive), in code that the depth does not touch.

Survivor 102 lives in the second skid register's logic: the first skid register then misses a word
that arrives in the cycle in which it hands its own word to the output register while the second is
empty. The plain drain of the backpressure run never met that case. Commit 584c245 drains its first
640 cycles to a receiver that is ready in about half the cycles, at random; an RTL probe counted the
case three times in the run, the mutant copy of the RTL fails it (a sums beat without its header at
beat 26), and the mutant draw of run signoff_rb512_02 on the new case files caught it (19 of 20 in
control logic).

Survivor 29 holds STATUS.REPORTS low while exactly 8 words wait. Behind a stalled receiver the
derivative's count is odd (2n - 1 words, the output stage holding the next report's header), and
while the receiver takes beats the count stays at a few words, so 8 waiting words last a cycle or
two within a drain and no run reads STATUS or samples the pin there. No test was found for it in
this step; it stays listed.
