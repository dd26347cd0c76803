diff --git a/model/pilotfish.py b/model/pilotfish.py
index e5d888d..7fec5f8 100644
--- a/model/pilotfish.py
+++ b/model/pilotfish.py
@@ -30,6 +30,7 @@ REPORT_DROPS = 0x13
 REPORTS = 0x14
 SWEEPS = 0x15
 PERIODS = 0x16
+IRQ_COALESCE = 0x17
 
 REGISTER_NAMES = {
     CAPABILITY: "capability", CONTROL: "control", STATUS: "status",
@@ -41,6 +42,7 @@ REGISTER_NAMES = {
     IRQ_STATUS: "irq_status", IRQ_ENABLE: "irq_enable",
     CAND_DROPS: "cand_drops", REPORT_DROPS: "report_drops",
     REPORTS: "reports", SWEEPS: "sweeps", PERIODS: "periods",
+    IRQ_COALESCE: "irq_coalesce",
 }
 
 LOCKED = {POLY, SEED, THRESHOLD, DWELL, LANE_MASK, TEMPLATE0, TEMPLATE0 + 1,
@@ -67,6 +69,9 @@ REPORT_DROP = 0x08
 SWEEP = 0x10
 FILL_DONE = 0x20
 
+# coalescing counters saturate at this value
+COALESCE_LIMIT = 255
+
 # table windows
 TABLE_BASE = 0x2000
 CODE_TABLE = 0
@@ -274,6 +279,7 @@ class Report:
     sq: int
     header: int = 0
     sums: int = 0
+    flagged: bool = False
 
     def __post_init__(self):
         self.header = header_word(self.final_delay, self.dwell_periods,
@@ -376,6 +382,9 @@ class Pilotfish:
         self.reports = 0
         self.sweeps = 0
         self.periods = 0
+        self.irq_coalesce = 0x0001
+        self.pending_reports = 0
+        self.elapsed_periods = 0
         self.staging = None
         self.fetch = None
         self.state = "disabled"
@@ -392,6 +401,28 @@ class Pilotfish:
         if self.irq_status is not None:
             self.irq_status |= bit
 
+    # report interrupt coalescing
+
+    def _coalesce(self):
+        if not self.pending_reports:
+            return
+        count = max(self.irq_coalesce & 0xFF, 1)
+        timeout = self.irq_coalesce >> 8
+        if (self.pending_reports >= count
+                or (timeout and self.elapsed_periods >= timeout)
+                or not self.control & ENABLE):
+            self._flag(REPORT_IRQ)
+
+    def _count_report(self):
+        self.pending_reports = min(self.pending_reports + 1, COALESCE_LIMIT)
+        self._coalesce()
+
+    def _count_period(self):
+        # a period that starts before the first report of a batch is not counted
+        if self.pending_reports:
+            self.elapsed_periods = min(self.elapsed_periods + 1, COALESCE_LIMIT)
+            self._coalesce()
+
     # registers
 
     def locked(self):
@@ -417,7 +448,7 @@ class Pilotfish:
 
     def register(self, address):
         if address == CAPABILITY:
-            return 0x50460100 | self.lanes
+            return 0x50460200 | self.lanes
         if address == CONTROL:
             return self.control
         if address == STATUS:
@@ -454,6 +485,8 @@ class Pilotfish:
             return self.reports
         if address == SWEEPS:
             return self.sweeps
+        if address == IRQ_COALESCE:
+            return self.irq_coalesce
         return self.periods
 
     def ring_read(self, address):
@@ -495,6 +528,9 @@ class Pilotfish:
         elif address == HYP_QUEUE:
             self.hyp_head, self.hyp_count = self._queue_fields(data)
         elif address == IRQ_STATUS:
+            if data & REPORT_IRQ:
+                self.pending_reports = 0
+                self.elapsed_periods = 0
             if self.irq_status is not None:
                 self.irq_status &= ~data & 0x3F
             elif data & 0x3F == 0x3F:
@@ -511,6 +547,9 @@ class Pilotfish:
             self.sweeps = 0
         elif address == PERIODS:
             self.periods = 0
+        elif address == IRQ_COALESCE:
+            self.irq_coalesce = data & 0xFFFF
+            self._coalesce()
         return DONE
 
     @staticmethod
@@ -622,6 +661,7 @@ class Pilotfish:
         if strict and self.state == "running" and self.period_reports:
             raise ModelError("disable in a period that wrote reports")
         self.control &= ~ENABLE
+        self._coalesce()
         self.state = "disabled"
         self.cand_head = self.cand_count = 0
         self.hyp_head = self.hyp_count = 0
@@ -635,10 +675,12 @@ class Pilotfish:
         self._flag(SYNC_ERROR)
         self.disable(strict=False)
 
-    def feed(self, samples_i, samples_q, strobe_error=None):
+    def feed(self, samples_i, samples_q, strobe_error=None, meet=None):
         """One period of 255 valid samples, whose first carries the strobe.
 
         strobe_error is None, ("missing", 0) or ("misplaced", offset).
+        meet is None or (n, action): action runs in the cycle in which report n
+        of the period is written, and so acts before that report counts.
         """
         if self.state == "disabled":
             return
@@ -647,6 +689,8 @@ class Pilotfish:
                 raise ModelError("strobe error while seeking is not modelled")
             self._begin_run()
         if strobe_error is not None:
+            if meet is not None:
+                raise ModelError("an access that meets a report in a period with a strobe error")
             kind, offset = strobe_error
             if kind == "missing":
                 self.cand_boundary = self.cand_count
@@ -660,7 +704,7 @@ class Pilotfish:
             self.sync_error()
             return
         self._boundary()
-        self._within()
+        self._within(meet=meet)
         self._accumulate(samples_i, samples_q)
         self.period += 1
 
@@ -707,6 +751,7 @@ class Pilotfish:
         self.period_reports = 0
         if self.periods is not None:
             self.periods = min(self.periods + 1, 0xFFFFFF)
+        self._count_period()
         if self.coarse and period > 0 and period % 32 == 0:
             self.sweeps = min(self.sweeps + 1, 0xFFFF)
             self._flag(SWEEP)
@@ -732,9 +777,13 @@ class Pilotfish:
                 self.hyp_head = (self.hyp_head + 1) % QUEUE_DEPTH
                 self.hyp_count -= 1
 
-    def _within(self, dry=False):
+    def _within(self, dry=False, meet=None):
         if not dry:
-            for report in self.pending:
+            if meet is not None and not 0 <= meet[0] < len(self.pending):
+                raise ModelError("no report %d in the period to meet" % meet[0])
+            for number, report in enumerate(self.pending):
+                if meet is not None and number == meet[0]:
+                    meet[1]()
                 self._write_report(report)
             self.pending = []
 
@@ -794,7 +843,8 @@ class Pilotfish:
         self.report_buffer[tail] = report.header
         self.report_buffer[(tail + 1) % REPORT_WORDS] = report.sums
         self.reports = min(self.reports + 1, 0xFFFF)
-        self._flag(REPORT_IRQ)
+        self._count_report()
+        report.flagged = self.irq_status is not None and bool(self.irq_status & REPORT_IRQ)
         self.period_reports += 1
         self.held.append(report)
         self._fetch()
diff --git a/model/test_model.py b/model/test_model.py
index 7cc3f1d..c9daa8e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -264,3 +264,293 @@ def test_generated_cases_are_up_to_date():
             if not path.exists() or path.read_text() != text:
                 stale.append(path.name)
     assert not stale, "run python3 model/cases.py: %s" % ", ".join(stale)
+
+
+def report_at(block, number=0):
+    block._write_report(pf.Report(1, 0, number % 16, number, 0, 64, 0, 0))
+
+
+def coalescing(value=None, enable=True):
+    block = pf.Pilotfish()
+    if value is not None:
+        assert block.ring_write(pf.IRQ_COALESCE, value) == pf.DONE
+    if enable:
+        block.control = pf.ENABLE
+        block.state = "running"
+    return block
+
+
+def report_flag(block):
+    return bool(block.irq_status & pf.REPORT_IRQ)
+
+
+def clear_report(block):
+    assert block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ) == pf.DONE
+
+
+def period_start(block):
+    block.period_reports = 0
+    block._count_period()
+
+
+def test_coalesce_register():
+    block = pf.Pilotfish()
+    assert block.ring_read(pf.IRQ_COALESCE) == (pf.DONE, 0x0001)
+    assert block.ring_read(pf.CAPABILITY) == (pf.DONE, 0x50460200 | pf.LANES)
+    assert block.ring_read(0x0018) == (pf.REJECTED, 0)
+    assert block.ring_write(0x0018, 1) == pf.REJECTED
+
+    # unused bits, never locked
+    block.ring_write(pf.CONTROL, pf.ENABLE)
+    assert block.ring_write(pf.IRQ_COALESCE, 0xFFFFFFFF) == pf.DONE
+    assert block.register(pf.IRQ_COALESCE) == 0xFFFF
+    block.reset()
+    assert block.register(pf.IRQ_COALESCE) == 0x0001
+
+
+def test_reset_value_flags_every_report():
+    block = coalescing()
+    for number in range(3):
+        report_at(block, number)
+        assert report_flag(block)
+        clear_report(block)
+        assert not report_flag(block)
+
+    # periods alone never flag
+    for _ in range(300):
+        period_start(block)
+    assert not report_flag(block)
+
+
+@pytest.mark.parametrize("count", [0, 1, 2, 5, 255])
+def test_count_flags_at_the_count(count):
+    block = coalescing(count)
+    for number in range(max(count, 1) - 1):
+        report_at(block, number)
+        period_start(block)
+    assert not report_flag(block)
+    report_at(block)
+    assert report_flag(block)
+
+
+def test_timeout_counts_periods_after_the_first_report():
+    block = coalescing(0x03FF)
+    for _ in range(5):
+        period_start(block)
+    assert block.elapsed_periods == 0
+
+    # the period in which the first report is written started before it
+    report_at(block)
+    assert not report_flag(block)
+    period_start(block)
+    period_start(block)
+    assert not report_flag(block)
+    period_start(block)
+    assert report_flag(block)
+
+
+def test_timeout_of_one_waits_for_the_next_period():
+    block = coalescing(0x01FF)
+    period_start(block)
+    report_at(block)
+    report_at(block)
+    assert not report_flag(block)
+    period_start(block)
+    assert report_flag(block)
+
+
+def test_count_and_timeout_race():
+    # timeout first
+    block = coalescing(0x0203)
+    report_at(block)
+    report_at(block)
+    period_start(block)
+    assert not report_flag(block)
+    period_start(block)
+    assert report_flag(block)
+
+    # count first
+    block = coalescing(0x0202)
+    report_at(block)
+    assert not report_flag(block)
+    report_at(block)
+    assert report_flag(block)
+
+    # both reached in one period, the period start first
+    block = coalescing(0x0204)
+    report_at(block)
+    report_at(block)
+    period_start(block)
+    period_start(block)
+    assert report_flag(block)
+
+
+def test_clear_and_report_in_one_cycle():
+    # the report is the first of a new batch
+    for count, flagged in ((0, True), (1, True), (2, False), (3, False)):
+        block = coalescing(count)
+        report_at(block)
+        report_at(block)
+        assert report_flag(block) == (count <= 2)
+        block.irq_status |= pf.REPORT_IRQ
+        clear_report(block)
+        report_at(block)
+        assert report_flag(block) == flagged
+        assert block.pending_reports == 1
+        assert block.elapsed_periods == 0
+
+    # and with the engine disabled
+    block = coalescing(5, enable=False)
+    clear_report(block)
+    report_at(block)
+    assert report_flag(block)
+
+
+def test_clear_and_report_in_one_cycle_through_feed():
+    stimulus = pf.Stimulus()
+    block = pf.Pilotfish()
+    block.trig_table[0] = 0x400
+    for word in range(2):
+        block.hyp_table[word] = pf.hypothesis_word(10 << 24, 0, 0)
+    block.hyp_count = 2
+    block.lane_mask = 0x3
+    block.ring_write(pf.IRQ_COALESCE, 2)
+    block.ring_write(pf.CONTROL, pf.ENABLE)
+    for _ in range(65):
+        block.feed(*stimulus.period())
+    assert block.reports == 0
+
+    # lane 0 counts, the clear meets lane 1
+    block.feed(*stimulus.period(),
+               meet=(1, lambda: block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ)))
+    assert block.reports == 2
+    assert block.pending_reports == 1
+    assert not report_flag(block)
+    block.ring_write(pf.IRQ_COALESCE, 1)
+    assert report_flag(block)
+
+    with pytest.raises(pf.ModelError):
+        block.feed(*stimulus.period(), meet=(0, lambda: None))
+
+
+def test_coalesce_write_keeps_the_counters():
+    block = coalescing(0x0008)
+    for number in range(4):
+        report_at(block, number)
+    period_start(block)
+    period_start(block)
+
+    # fields not reached
+    block.ring_write(pf.IRQ_COALESCE, 0x0305)
+    assert not report_flag(block)
+    assert (block.pending_reports, block.elapsed_periods) == (4, 2)
+
+    # timeout reached at the write
+    block.ring_write(pf.IRQ_COALESCE, 0x0205)
+    assert report_flag(block)
+
+
+def test_count_written_below_the_reports_counted():
+    block = coalescing(0x0010)
+    for number in range(5):
+        report_at(block, number)
+    assert not report_flag(block)
+    block.ring_write(pf.IRQ_COALESCE, 0x0003)
+    assert report_flag(block)
+
+
+def test_timeout_written_to_zero_stops_the_timeout():
+    block = coalescing(0x0304)
+    report_at(block)
+    period_start(block)
+    block.ring_write(pf.IRQ_COALESCE, 0x0004)
+    for _ in range(10):
+        period_start(block)
+    assert not report_flag(block)
+
+    # the periods were still counted
+    assert block.elapsed_periods == 10 + 1
+    for number in range(3):
+        report_at(block, number)
+    assert report_flag(block)
+
+
+def test_dropped_report_is_not_counted():
+    block = coalescing(0x0082)
+    block.set_ready(False)
+    for number in range(131):
+        report_at(block, number)
+    assert block.report_drops == 2
+    assert block.pending_reports == 129
+    assert block.irq_status & pf.REPORT_DROP
+    assert not report_flag(block)
+    block.ring_write(pf.IRQ_COALESCE, 0x0081)
+    assert report_flag(block)
+
+
+def test_disable_flags_the_counted_reports():
+    block = pf.Pilotfish()
+    block.ring_write(pf.IRQ_COALESCE, 0x00FF)
+    block.ring_write(pf.CONTROL, pf.ENABLE)
+    block.state = "running"
+    block.disable()
+    assert not report_flag(block)
+
+    block.ring_write(pf.CONTROL, pf.ENABLE)
+    block.state = "running"
+    report_at(block)
+    period_start(block)
+    assert not report_flag(block)
+    block.ring_write(pf.CONTROL, 0)
+    assert report_flag(block)
+
+    # sync error
+    clear_report(block)
+    block.ring_write(pf.CONTROL, pf.ENABLE)
+    block.state = "running"
+    report_at(block)
+    assert not report_flag(block)
+    block.sync_error()
+    assert report_flag(block)
+    assert block.irq_status & pf.SYNC_ERROR
+
+
+def test_report_after_the_disable_flags_at_once():
+    block = coalescing(0x00FF)
+    block.disable(strict=False)
+    clear_report(block)
+    report_at(block)
+    assert report_flag(block)
+
+
+def test_counters_saturate():
+    block = coalescing(0x00FF)
+    block.set_ready(False)
+    for number in range(300):
+        report_at(block, number)
+        block.held = []
+    assert block.pending_reports == 255
+
+    block = coalescing(0x00FF)
+    report_at(block)
+    for _ in range(300):
+        period_start(block)
+    assert block.elapsed_periods == 255
+    assert not report_flag(block)
+    block.ring_write(pf.IRQ_COALESCE, 0xFFFF)
+    assert report_flag(block)
+
+    # both start again after a clear
+    clear_report(block)
+    assert (block.pending_reports, block.elapsed_periods) == (0, 0)
+
+
+def test_core_reset_clears_the_counters():
+    block = coalescing(0x0505)
+    for number in range(3):
+        report_at(block, number)
+    period_start(block)
+    block.reset()
+    assert (block.pending_reports, block.elapsed_periods) == (0, 0)
+    assert block.register(pf.IRQ_COALESCE) == 0x0001
+    assert block.irq_status == pf.FILL_DONE
