diff --git a/model/cases.py b/model/cases.py
index a9dd49e..0b56dff 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -8,7 +8,7 @@ from pilotfish import (
     CAPABILITY, CONTROL, STATUS, POLY, SEED, THRESHOLD, DWELL, LANE_MASK,
     TEMPLATE0, TEMPLATE_MASK, CAND_QUEUE, HYP_QUEUE, REPORT_QUEUE, IRQ_STATUS,
     IRQ_ENABLE, CAND_DROPS, REPORT_DROPS, REPORTS, SWEEPS, PERIODS,
-    IRQ_COALESCE, REPORT_IRQ, ENABLE, COARSE_EN, CODE_TABLE, CAND_LIST,
+    IRQ_COALESCE, REPORT_IRQ, SYNC_ERROR, ENABLE, COARSE_EN, CODE_TABLE, CAND_LIST,
     HYP_TABLE, TRIG_TABLE, DWELL_STORE, REPORT_BUFFER, DONE, NOT_READY, ANY,
     PERIOD,
     table_address, hypothesis_word,
@@ -1147,8 +1147,12 @@ def coalesce_count():
     # COUNT 6 reached inside a group of four, seen at the header of the sixth
     # COUNT raised while reports are counted, then lowered below them
     # COUNT 0 acts as 1
+    # acknowledge repeated after four reports: they stay counted, so the second report of the
+    # next group reaches COUNT 6
     # receiver stalled until reports drop: 129 written and counted, the dropped ones not
-    # sync error with reports counted sets REPORT
+    # sync error with reports counted sets REPORT, its irq rise marked
+    # a write of 1 to REPORT while it is clear, in the cycle of a sync error with four reports
+    # counted: REPORT is set at that edge
     p = Program("coalesce_count")
     p.code(0xB8, 0x01)
     for delay, amplitude_i, amplitude_q in WORKLOAD_TARGETS:
@@ -1230,6 +1234,23 @@ def coalesce_count():
     p.irq_header(28)
     clear_report(p)
 
+    # repeated acknowledge, the first above
+    p.write(IRQ_COALESCE, 6)
+    batch = len(p.block.delivered)
+    p.stream(58)
+    p.wait_stream()
+    p.wait_reports()
+    p.irq()
+    clear_report(p)
+    p.irq()
+    p.stream(2)
+    p.wait_stream()
+    p.wait_reports()
+    p.irq_header(batch + 5)
+    p.irq()
+    p.read(IRQ_STATUS)
+    clear_report(p)
+
     # dropped reports: the buffer and the output stage keep 129
     p.write(IRQ_COALESCE, 130)
     p.tready(0)
@@ -1246,7 +1267,7 @@ def coalesce_count():
     # sync error in a period without reports
     clear_report(p)
     p.write(IRQ_COALESCE, 0xFF)
-    p.stream(2)
+    p.stream(4)
     p.wait_stream()
     p.irq()
     p.strobe_error(0, "misplaced", 100)
@@ -1254,6 +1275,29 @@ def coalesce_count():
     p.wait_stream()
     p.wait_reports()
     p.irq()
+    p.irq_mark()
+    for address in (IRQ_STATUS, CONTROL, STATUS):
+        p.read(address)
+
+    # fall of a clear, then a new run with four reports counted
+    p.preload(IRQ_STATUS, REPORT_IRQ | SYNC_ERROR)
+    p.update()
+    p.irq_mark()
+    p.collect()
+    p.write(CONTROL, ENABLE | COARSE_EN)
+    p.stream(70)
+    p.wait_stream()
+    p.wait_reports()
+    p.irq()
+
+    # write of 1 to REPORT while it is clear, in the cycle of a sync error
+    p.strobe_error(0, "misplaced", 100)
+    p.preload(IRQ_STATUS, REPORT_IRQ)
+    p.meet(2, "error")
+    p.collect()
+    p.wait_stream()
+    p.wait_reports()
+    p.irq(steady=True)
     for address in (IRQ_STATUS, CONTROL, STATUS):
         p.read(address)
     p.end()
@@ -1275,6 +1319,10 @@ def coalesce_timeout():
     # TIMEOUT written to 0 stops it while the periods are still counted
     # count and timeout armed together, the timeout first and then the count first
     # elapsed periods held at 255 over 256 periods
+    # marks: the irq rise of the period start that reaches TIMEOUT 2, in the second period of a
+    # stream, and the irq fall of a clear
+    # a write of 1 to REPORT while it is clear, in the cycle of the period start that reaches
+    # TIMEOUT 2: nothing is cleared, and REPORT is set at that edge
     # software disable with reports counted
     p = Program("coalesce_timeout")
     p.code(0xB8, 0x01)
@@ -1284,7 +1332,7 @@ def coalesce_timeout():
     p.read(CAPABILITY)
 
     p.load_trig([0])
-    tracking_lanes(p, 2, 11, 22)
+    tracking_lanes(p, 2, 13, 26)
     p.write(LANE_MASK, 0x3)
     p.write(IRQ_ENABLE, REPORT_IRQ)
     p.write(IRQ_COALESCE, 0x01FF)
@@ -1370,6 +1418,34 @@ def coalesce_timeout():
     p.read(IRQ_STATUS)
     clear_report(p)
 
+    # rise at the period start that reaches the timeout, and fall of a clear
+    p.write(IRQ_COALESCE, 0x02FF)
+    p.stream(64)
+    p.wait_stream()
+    p.wait_reports()
+    p.irq()
+    p.stream(2)
+    p.wait_stream()
+    p.irq_mark()
+    p.preload(IRQ_STATUS, REPORT_IRQ)
+    p.update()
+    p.irq_mark()
+    p.collect()
+
+    # write of 1 to REPORT while it is clear, in the cycle of the period start that reaches
+    # the timeout
+    p.stream(62)
+    p.wait_stream()
+    p.wait_reports()
+    p.irq()
+    p.preload(IRQ_STATUS, REPORT_IRQ)
+    p.meet(2, "start", 1)
+    p.collect()
+    p.wait_stream()
+    p.irq(steady=True)
+    p.read(IRQ_STATUS)
+    clear_report(p)
+
     # software disable
     p.write(IRQ_COALESCE, 0x00FF)
     p.stream(65)
@@ -1389,7 +1465,10 @@ def coalesce_meet():
     # marks: the irq fall of a clear after its update edge, the irq rise of lane 1's report
     # after the first sample of its stream (COUNT 2)
     # a clear of REPORT in the cycle of lane 1's report, at COUNT 1 (irq stays high) and at
-    # COUNT 2 (the report starts the next batch, so COUNT 1 written later sets REPORT)
+    # COUNT 2 with REPORT still set (the report starts the next batch, so COUNT 1 written later
+    # sets REPORT)
+    # a write of 1 to REPORT while it is clear, in the cycle of lane 1's report at COUNT 2: the
+    # report reaches COUNT, and REPORT is set at that edge
     # ring reset alone with a write of IRQ_COALESCE in flight, counters kept
     # core reset alone with a write of IRQ_COALESCE updated in the first ring cycle after it,
     # counters cleared
@@ -1402,7 +1481,7 @@ def coalesce_meet():
     p.read(IRQ_COALESCE)
 
     p.load_trig([0])
-    tracking_lanes(p, 2, 6, 10)
+    tracking_lanes(p, 2, 7, 12)
     p.write(LANE_MASK, 0x3)
     p.write(IRQ_ENABLE, REPORT_IRQ)
     p.write(CONTROL, ENABLE)
@@ -1444,22 +1523,37 @@ def coalesce_meet():
     p.wait_stream()
     p.irq(steady=True)
     p.read(IRQ_STATUS)
-    clear_report(p)
 
-    # clear and report in one cycle, count 2
+    # clear and report in one cycle, count 2, with REPORT set since the count 1 case
     p.write(IRQ_COALESCE, 2)
+    p.irq()
     p.stream(63)
     p.wait_stream()
     p.preload(IRQ_STATUS, REPORT_IRQ)
     p.meet(1, 1)
     p.collect()
     p.wait_stream()
-    p.irq(steady=True)
+    p.irq()
     p.read(IRQ_STATUS)
     p.write(IRQ_COALESCE, 1)
     p.irq()
     clear_report(p)
 
+    # write of 1 to REPORT while it is clear, in the cycle that reaches count 2
+    p.write(IRQ_COALESCE, 2)
+    p.stream(63)
+    p.wait_stream()
+    p.irq()
+    p.preload(IRQ_STATUS, REPORT_IRQ)
+    p.meet(1, 1)
+    p.collect()
+    p.wait_stream()
+    p.wait_reports()
+    p.irq_header(len(p.block.delivered) - 1)
+    p.irq(steady=True)
+    p.read(IRQ_STATUS)
+    clear_report(p)
+
     # ring reset alone, after two reports and three periods
     p.write(IRQ_COALESCE, 3)
     p.stream(64)
@@ -1490,7 +1584,7 @@ def coalesce_meet():
     # both counters start from 0 after the reset: timeout 4 from the next report
     p.write(LANE_MASK, 0x3)
     p.write(IRQ_ENABLE, REPORT_IRQ)
-    p.write(HYP_QUEUE, 2 << 8 | 10)
+    p.write(HYP_QUEUE, 2 << 8 | 12)
     p.write(IRQ_COALESCE, 0x04FF)
     p.write(CONTROL, ENABLE)
     p.wait_fill()
diff --git a/tb/pilotfish_tb.sv b/tb/pilotfish_tb.sv
index 1333077..f5e2f2b 100644
--- a/tb/pilotfish_tb.sv
+++ b/tb/pilotfish_tb.sv
@@ -85,11 +85,15 @@ module pilotfish_tb;
   string test_name = "";
   int errors = 0;
   longint cycle = 0;
+  int program_word = -1;
 
+  // a failure names the program word under way, whose comment in the case file tells its case
   function automatic void fail(string text);
     errors++;
-    if (errors <= MESSAGE_LIMIT)
+    if (errors <= MESSAGE_LIMIT && program_word < 0)
       $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
+    else if (errors <= MESSAGE_LIMIT)
+      $display("ERROR %s cycle %0d word %0d: %s", test_name, cycle, program_word, text);
     else if (errors == MESSAGE_LIMIT + 1)
       $display("ERROR %s: further messages suppressed", test_name);
   endfunction
@@ -726,6 +730,7 @@ module pilotfish_tb;
       bit [7:0] op = program_words[pc][63:56];
       bit [23:0] arg = program_words[pc][55:32];
       bit [31:0] data = program_words[pc][31:0];
+      program_word = pc;
       case (op)
         8'h00: return;
         8'h01: ring_access(RING_WRITE, arg, data, value);
diff --git a/tests/cases/coalesce_count.exp.hex b/tests/cases/coalesce_count.exp.hex
index 79dbb23..25dda04 100644
--- a/tests/cases/coalesce_count.exp.hex
+++ b/tests/cases/coalesce_count.exp.hex
@@ -321,11 +321,35 @@ a532f80000040f9f // report 159 run 1 period 651 lane 15
 5affb119affa15d8
 a5090100000400a0 // report 160 run 1 period 709 lane 0
 5aff99d76009c2a8
-a5170100000404a4 // report 161 run 1 period 711 lane 4
+a508ff00000401a1 // report 161 run 1 period 709 lane 1
+5affa9a5f00a49c2
+a5090800000402a2 // report 162 run 1 period 709 lane 2
+5aff90bec00921e6
+a508f800000403a3 // report 163 run 1 period 709 lane 3
+5affa13d6009d1d3
+a5170100000404a4 // report 164 run 1 period 711 lane 4
 5a0093e57ff8d15c
-a516ff00000405a5 // report 162 run 1 period 711 lane 5
+a516ff00000405a5 // report 165 run 1 period 711 lane 5
 5a0087a4dff7fe7b
-a5170800000406a6 // report 163 run 1 period 711 lane 6
+a5170800000406a6 // report 166 run 1 period 711 lane 6
 5a00993fcff9996a
-a516f800000407a7 // report 164 run 1 period 711 lane 7
+a516f800000407a7 // report 167 run 1 period 711 lane 7
 5a008d2b6ff89c1e
+a5250100000408a8 // report 168 run 1 period 713 lane 8
+5a00737730073ea5
+a5090100000400b0 // report 169 run 1 period 773 lane 0
+5aff99f14009c07f
+a508ff00000401b1 // report 170 run 1 period 773 lane 1
+5affa9bdc00a4769
+a5090800000402b2 // report 171 run 1 period 773 lane 2
+5aff90d8a0091fe1
+a508f800000403b3 // report 172 run 1 period 773 lane 3
+5affa156c009cfaa
+a509010000040000 // report 173 run 2 period 69 lane 0
+5aff99eeb009c2bb
+a508ff0000040101 // report 174 run 2 period 69 lane 1
+5affa9bbb00a49c9
+a509080000040202 // report 175 run 2 period 69 lane 2
+5aff90d600092200
+a508f80000040303 // report 176 run 2 period 69 lane 3
+5affa153e009d1eb
diff --git a/tests/cases/coalesce_count.prog.hex b/tests/cases/coalesce_count.prog.hex
index 169f91c..a26bbab 100644
--- a/tests/cases/coalesce_count.prog.hex
+++ b/tests/cases/coalesce_count.prog.hex
@@ -84,28 +84,62 @@
 3200000000000020 // wait for 32 reports
 360000000000001c // irq high at the header of report 28
 0101001000000002 // write irq_status, clear report
+0101001700000006 // write irq_coalesce
+200000000000003a // stream 58 periods
+2100000000000000 // wait for the stream
+3200000000000024 // wait for 36 reports
+3500000000000000 // irq 0
+0101001000000002 // write irq_status, clear report
+3500000000000000 // irq 0
+2000000000000002 // stream 2 periods
+2100000000000000 // wait for the stream
+3200000000000028 // wait for 40 reports
+3600000000000025 // irq high at the header of report 37
+3500000100000000 // irq 1
+0211001000000032 // read irq_status
+0101001000000002 // write irq_status, clear report
 0101001700000082 // write irq_coalesce
 3100000000000000 // tready 0
 200000000000023a // stream 570 periods
 2100000000000000 // wait for the stream
 3500000000000000 // irq 0
 0211001000000038 // read irq_status
-0211001300000003 // read report_drops
-02110014000000a1 // read reports
+0211001300000007 // read report_drops
+02110014000000a9 // read reports
 0101001700000081 // write irq_coalesce
 3500000100000000 // irq 1
 3100000100000000 // tready 1
-32000000000000a1 // wait for 161 reports
+32000000000000a9 // wait for 169 reports
 0101001000000002 // write irq_status, clear report
 01010017000000ff // write irq_coalesce
-2000000000000002 // stream 2 periods
+2000000000000004 // stream 4 periods
 2100000000000000 // wait for the stream
 3500000000000000 // irq 0
-140000000002c59c // misplaced strobe
+140000000003035e // misplaced strobe
 2000000000000002 // stream 2 periods
 2100000000000000 // wait for the stream
-32000000000000a5 // wait for 165 reports
+32000000000000ad // wait for 173 reports
 3500000100000000 // irq 1
+37000001000007d0 // mark the irq rise
+021100100000003b // read irq_status
+0211000100000002 // read control
+0211000200000000 // read status
+0741001000000003 // write irq_status loaded
+0801001000000000 // update, status 1
+37000000000007d0 // mark the irq fall
+0500000000000000 // collect
+0101000100000003 // write control
+2000000000000046 // stream 70 periods
+2100000000000000 // wait for the stream
+32000000000000b1 // wait for 177 reports
+3500000000000000 // irq 0
+1400000000034b16 // misplaced strobe
+0741001000000002 // write irq_status loaded
+3801001000000002 // stream 2 periods, the write meets the sync error
+0500000000000000 // collect
+2100000000000000 // wait for the stream
+32000000000000b1 // wait for 177 reports
+3500000300000000 // irq 1, steady
 021100100000003b // read irq_status
 0211000100000002 // read control
 0211000200000000 // read status
diff --git a/tests/cases/coalesce_meet.exp.hex b/tests/cases/coalesce_meet.exp.hex
index a7ab4ec..630b389 100644
--- a/tests/cases/coalesce_meet.exp.hex
+++ b/tests/cases/coalesce_meet.exp.hex
@@ -19,7 +19,11 @@ a522404000040008 // report 8 run 1 period 321 lane 0
 5a0000472ffff76f
 a522bfc000040109 // report 9 run 1 period 321 lane 1
 5a000051effff5f8
-a52340400004000a // report 10 run 2 period 65 lane 0
-5a0000585ffff61e
-a523bfc00004010b // report 11 run 2 period 65 lane 1
-5a0000562ffff70b
+a52340400004000a // report 10 run 1 period 385 lane 0
+5a00005b7ffff6b9
+a523bfc00004010b // report 11 run 1 period 385 lane 1
+5a00005d3ffff70c
+a52440400004000c // report 12 run 2 period 65 lane 0
+5a0000603ffff66c
+a524bfc00004010d // report 13 run 2 period 65 lane 1
+5a000065effff7e6
diff --git a/tests/cases/coalesce_meet.prog.hex b/tests/cases/coalesce_meet.prog.hex
index bac1444..80f704f 100644
--- a/tests/cases/coalesce_meet.prog.hex
+++ b/tests/cases/coalesce_meet.prog.hex
@@ -30,7 +30,11 @@
 0101281500000100 // write hyp[10].1
 0101281623c00000 // write hyp[11].0
 010128170000ff00 // write hyp[11].1
-0101000e00000a00 // write hyp_queue
+0101281824400000 // write hyp[12].0
+0101281900000100 // write hyp[12].1
+0101281a24c00000 // write hyp[13].0
+0101281b0000ff00 // write hyp[13].1
+0101000e00000c00 // write hyp_queue
 0101000700000003 // write lane_mask
 0101001100000002 // write irq_enable
 0101000100000001 // write control
@@ -66,25 +70,38 @@
 2100000000000000 // wait for the stream
 3500000300000000 // irq 1, steady
 0211001000000022 // read irq_status
-0101001000000002 // write irq_status, clear report
 0101001700000002 // write irq_coalesce
+3500000100000000 // irq 1
 200000000000003f // stream 63 periods
 2100000000000000 // wait for the stream
 0741001000000002 // write irq_status loaded
 3801001000000001 // stream 1 periods, the write meets report 1
 0500000000000000 // collect
 2100000000000000 // wait for the stream
-3500000200000000 // irq 0, steady
+3500000000000000 // irq 0
 0211001000000020 // read irq_status
 0101001700000001 // write irq_coalesce
 3500000100000000 // irq 1
 0101001000000002 // write irq_status, clear report
+0101001700000002 // write irq_coalesce
+200000000000003f // stream 63 periods
+2100000000000000 // wait for the stream
+3500000000000000 // irq 0
+0741001000000002 // write irq_status loaded
+3801001000000001 // stream 1 periods, the write meets report 1
+0500000000000000 // collect
+2100000000000000 // wait for the stream
+320000000000000a // wait for 10 reports
+3600000000000009 // irq high at the header of report 9
+3500000300000000 // irq 1, steady
+0211001000000022 // read irq_status
+0101001000000002 // write irq_status, clear report
 0101001700000003 // write irq_coalesce
 2000000000000040 // stream 64 periods
 2100000000000000 // wait for the stream
 2000000000000003 // stream 3 periods
 2100000000000000 // wait for the stream
-320000000000000a // wait for 10 reports
+320000000000000c // wait for 12 reports
 3500000000000000 // irq 0
 0402001700002003 // write irq_coalesce in flight
 5100000000000004 // ring reset
@@ -104,7 +121,7 @@
 3500000000000000 // irq 0
 0101000700000003 // write lane_mask
 0101001100000002 // write irq_enable
-0101000e0000020a // write hyp_queue
+0101000e0000020c // write hyp_queue
 01010017000004ff // write irq_coalesce
 0101000100000001 // write control
 0300000000000000 // wait for the fill
@@ -115,7 +132,7 @@
 3500000000000000 // irq 0
 2000000000000001 // stream 1 periods
 2100000000000000 // wait for the stream
-320000000000000c // wait for 12 reports
+320000000000000e // wait for 14 reports
 3500000100000000 // irq 1
 0101000100000000 // write control
 0000000000000000 // end
diff --git a/tests/cases/coalesce_timeout.exp.hex b/tests/cases/coalesce_timeout.exp.hex
index d1b7e7d..8701f22 100644
--- a/tests/cases/coalesce_timeout.exp.hex
+++ b/tests/cases/coalesce_timeout.exp.hex
@@ -43,3 +43,11 @@ a528404000040014 // report 20 run 1 period 705 lane 0
 5a0000639ffff758
 a528bfc000040115 // report 21 run 1 period 705 lane 1
 5a00006eaffff709
+a529404000040016 // report 22 run 1 period 769 lane 0
+5a000051dffff760
+a529bfc000040117 // report 23 run 1 period 769 lane 1
+5a000046affff70e
+a52a404000040018 // report 24 run 1 period 833 lane 0
+5a000057affff7df
+a52abfc000040119 // report 25 run 1 period 833 lane 1
+5a00004c5ffff851
diff --git a/tests/cases/coalesce_timeout.prog.hex b/tests/cases/coalesce_timeout.prog.hex
index 2e79782..347e1a9 100644
--- a/tests/cases/coalesce_timeout.prog.hex
+++ b/tests/cases/coalesce_timeout.prog.hex
@@ -49,7 +49,15 @@
 0101282900000100 // write hyp[20].1
 0101282a28c00000 // write hyp[21].0
 0101282b0000ff00 // write hyp[21].1
-0101000e00001600 // write hyp_queue
+0101282c29400000 // write hyp[22].0
+0101282d00000100 // write hyp[22].1
+0101282e29c00000 // write hyp[23].0
+0101282f0000ff00 // write hyp[23].1
+010128302a400000 // write hyp[24].0
+0101283100000100 // write hyp[24].1
+010128322ac00000 // write hyp[25].0
+010128330000ff00 // write hyp[25].1
+0101000e00001a00 // write hyp_queue
 0101000700000003 // write lane_mask
 0101001100000002 // write irq_enable
 01010017000001ff // write irq_coalesce
@@ -122,10 +130,33 @@
 3500000100000000 // irq 1
 0211001000000022 // read irq_status
 0101001000000002 // write irq_status, clear report
+01010017000002ff // write irq_coalesce
+2000000000000040 // stream 64 periods
+2100000000000000 // wait for the stream
+3200000000000016 // wait for 22 reports
+3500000000000000 // irq 0
+2000000000000002 // stream 2 periods
+2100000000000000 // wait for the stream
+37000001000007d0 // mark the irq rise
+0741001000000002 // write irq_status loaded
+0801001000000000 // update, status 1
+37000000000007d0 // mark the irq fall
+0500000000000000 // collect
+200000000000003e // stream 62 periods
+2100000000000000 // wait for the stream
+3200000000000018 // wait for 24 reports
+3500000000000000 // irq 0
+0741001000000002 // write irq_status loaded
+3801001000000002 // stream 2 periods, the write meets the start of period 1
+0500000000000000 // collect
+2100000000000000 // wait for the stream
+3500000300000000 // irq 1, steady
+0211001000000022 // read irq_status
+0101001000000002 // write irq_status, clear report
 01010017000000ff // write irq_coalesce
 2000000000000041 // stream 65 periods
 2100000000000000 // wait for the stream
-3200000000000016 // wait for 22 reports
+320000000000001a // wait for 26 reports
 3500000000000000 // irq 0
 0101000100000000 // write control, disable
 3500000100000000 // irq 1
