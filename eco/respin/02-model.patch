diff --git a/model/cases.py b/model/cases.py
index b8420b2..a9dd49e 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -313,9 +313,10 @@ class Program:
         self.stream_start = self.cycles
         self.stream_end = self.cycles + periods * self.period_cycles
 
-    def meet(self, periods, report):
-        # the loaded write executes in the cycle that writes report `report` of the first
-        # period, where the testbench places it from the marks
+    def meet(self, periods, event, period=0):
+        # the loaded write executes in the cycle of `event` in period `period` of the stream (a
+        # report number of that period, "start" or "error"), where the testbench places it from
+        # the marks
         if self.loaded is None or not self.loaded[3]:
             raise CaseError("a meeting needs a loaded write")
         if self.period_cycles != PERIOD:
@@ -325,12 +326,21 @@ class Program:
         self._check_access(address, True)
         outcome = []
         self._open(periods)
-        self.feed(1, meet=(report, lambda: outcome.append(self.block.ring_write(address, data))))
+        self.feed(period)
+        self.feed(1, meet=(event, lambda: outcome.append(self.block.ring_write(address, data))))
+        if not outcome:
+            raise CaseError("the write meets no event")
         status = DONE if outcome[0] is ANY else outcome[0]
         word, note = self.lines[line]
         self.lines[line] = (PRELOAD << 56 | (1 << 22 | status << 16 | address) << 32 | data, note)
+        if event == "start":
+            what = "the start of period %d" % period
+        elif event == "error":
+            what = "the sync error"
+        else:
+            what = "report %d" % event
         self.emit(STREAM_MEET, status << 16 | address, periods,
-                  "stream %d periods, the write meets report %d" % (periods, report))
+                  "stream %d periods, the write meets %s" % (periods, what))
         self.cycles += RING_PULSE
         self._after_access(address, status)
 
diff --git a/model/pilotfish.py b/model/pilotfish.py
index 7fec5f8..91b8f31 100644
--- a/model/pilotfish.py
+++ b/model/pilotfish.py
@@ -413,6 +413,16 @@ class Pilotfish:
                 or not self.control & ENABLE):
             self._flag(REPORT_IRQ)
 
+    def _acknowledge_report(self):
+        # a write of 1 to REPORT starts a new batch only while REPORT is set
+        if self.irq_status is None:
+            if self.pending_reports or self.elapsed_periods:
+                raise ModelError("REPORT acknowledged while IRQ_STATUS is unknown")
+            return
+        if self.irq_status & REPORT_IRQ:
+            self.pending_reports = 0
+            self.elapsed_periods = 0
+
     def _count_report(self):
         self.pending_reports = min(self.pending_reports + 1, COALESCE_LIMIT)
         self._coalesce()
@@ -529,8 +539,7 @@ class Pilotfish:
             self.hyp_head, self.hyp_count = self._queue_fields(data)
         elif address == IRQ_STATUS:
             if data & REPORT_IRQ:
-                self.pending_reports = 0
-                self.elapsed_periods = 0
+                self._acknowledge_report()
             if self.irq_status is not None:
                 self.irq_status &= ~data & 0x3F
             elif data & 0x3F == 0x3F:
@@ -679,9 +688,15 @@ class Pilotfish:
         """One period of 255 valid samples, whose first carries the strobe.
 
         strobe_error is None, ("missing", 0) or ("misplaced", offset).
-        meet is None or (n, action): action runs in the cycle in which report n
-        of the period is written, and so acts before that report counts.
+        meet is None or (event, action): action runs in the cycle of the event, and so
+        acts before the event counts. The event is report n of the period (a number),
+        the period start ("start") or the sync error of strobe_error ("error").
         """
+        event, action = meet if meet is not None else (None, None)
+        if meet is not None and not (isinstance(event, int) or event in ("start", "error")):
+            raise ModelError("unknown event %r to meet" % (event,))
+        if meet is not None and (event == "error") != (strobe_error is not None):
+            raise ModelError("only the sync error can be met in a period with a strobe error")
         if self.state == "disabled":
             return
         if self.state == "seeking":
@@ -689,22 +704,21 @@ class Pilotfish:
                 raise ModelError("strobe error while seeking is not modelled")
             self._begin_run()
         if strobe_error is not None:
-            if meet is not None:
-                raise ModelError("an access that meets a report in a period with a strobe error")
             kind, offset = strobe_error
             if kind == "missing":
                 self.cand_boundary = self.cand_count
                 self.hyp_boundary = self.hyp_count
                 self._cut(keep=0, lost_ok=False)
                 self.periods = None
-                self.sync_error()
-                return
-            self._boundary()
-            self._cut(keep=0, lost_ok=False)
+            else:
+                self._boundary()
+                self._cut(keep=0, lost_ok=False)
+            if action is not None:
+                action()
             self.sync_error()
             return
-        self._boundary()
-        self._within(meet=meet)
+        self._boundary(action if event == "start" else None)
+        self._within(meet=meet if isinstance(event, int) else None)
         self._accumulate(samples_i, samples_q)
         self.period += 1
 
@@ -746,11 +760,13 @@ class Pilotfish:
             self.cand_drops = None
             self.irq_status = None
 
-    def _boundary(self):
+    def _boundary(self, action=None):
         period = self.period
         self.period_reports = 0
         if self.periods is not None:
             self.periods = min(self.periods + 1, 0xFFFFFF)
+        if action is not None:
+            action()
         self._count_period()
         if self.coarse and period > 0 and period % 32 == 0:
             self.sweeps = min(self.sweeps + 1, 0xFFFF)
diff --git a/model/test_model.py b/model/test_model.py
index c9daa8e..f1b71f1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -406,7 +406,8 @@ def test_clear_and_report_in_one_cycle():
     assert report_flag(block)
 
 
-def test_clear_and_report_in_one_cycle_through_feed():
+def tracking_pair(coalesce):
+    # lanes 0 and 1 each write one report in the period fed after the first 65
     stimulus = pf.Stimulus()
     block = pf.Pilotfish()
     block.trig_table[0] = 0x400
@@ -414,15 +415,23 @@ def test_clear_and_report_in_one_cycle_through_feed():
         block.hyp_table[word] = pf.hypothesis_word(10 << 24, 0, 0)
     block.hyp_count = 2
     block.lane_mask = 0x3
-    block.ring_write(pf.IRQ_COALESCE, 2)
+    block.ring_write(pf.IRQ_COALESCE, coalesce)
     block.ring_write(pf.CONTROL, pf.ENABLE)
     for _ in range(65):
         block.feed(*stimulus.period())
     assert block.reports == 0
+    return block, stimulus
+
+
+def acknowledge(block):
+    return lambda: block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ)
+
 
-    # lane 0 counts, the clear meets lane 1
-    block.feed(*stimulus.period(),
-               meet=(1, lambda: block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ)))
+def test_clear_and_report_in_one_cycle_through_feed():
+    # lane 0 counts with REPORT set, the clear meets lane 1
+    block, stimulus = tracking_pair(2)
+    block.irq_status |= pf.REPORT_IRQ
+    block.feed(*stimulus.period(), meet=(1, acknowledge(block)))
     assert block.reports == 2
     assert block.pending_reports == 1
     assert not report_flag(block)
@@ -433,6 +442,106 @@ def test_clear_and_report_in_one_cycle_through_feed():
         block.feed(*stimulus.period(), meet=(0, lambda: None))
 
 
+def test_acknowledge_with_report_clear_meets_the_count():
+    block, stimulus = tracking_pair(2)
+    block.feed(*stimulus.period(), meet=(1, acknowledge(block)))
+    assert block.reports == 2
+    assert block.pending_reports == 2
+    assert report_flag(block)
+    assert block.delivered[1].flagged and not block.delivered[0].flagged
+
+
+def test_repeated_acknowledge_keeps_the_batch():
+    block = coalescing(0x0003)
+    for number in range(3):
+        report_at(block, number)
+    assert report_flag(block)
+    clear_report(block)
+    report_at(block, 3)
+    report_at(block, 4)
+    period_start(block)
+
+    # the repeat finds REPORT clear
+    clear_report(block)
+    assert (block.pending_reports, block.elapsed_periods) == (2, 1)
+    assert not report_flag(block)
+    report_at(block, 5)
+    assert report_flag(block)
+
+
+def test_acknowledge_of_every_bit_keeps_the_timeout():
+    block = coalescing(0x02FF)
+    report_at(block)
+    period_start(block)
+    assert block.ring_write(pf.IRQ_STATUS, 0x3F) == pf.DONE
+    assert block.irq_status == 0
+    period_start(block)
+    assert report_flag(block)
+
+
+def test_acknowledge_with_report_clear_meets_the_timeout():
+    block, stimulus = tracking_pair(0x02FF)
+    block.feed(*stimulus.period())
+    block.feed(*stimulus.period())
+    assert (block.pending_reports, block.elapsed_periods) == (2, 1)
+    assert not report_flag(block)
+    block.feed(*stimulus.period(), meet=("start", acknowledge(block)))
+    assert (block.pending_reports, block.elapsed_periods) == (2, 2)
+    assert report_flag(block)
+
+    # with REPORT set the clear wins and the period is not counted
+    block, stimulus = tracking_pair(0x02FF)
+    block.feed(*stimulus.period())
+    block.feed(*stimulus.period())
+    block.irq_status |= pf.REPORT_IRQ
+    block.feed(*stimulus.period(), meet=("start", acknowledge(block)))
+    assert (block.pending_reports, block.elapsed_periods) == (0, 0)
+    assert not report_flag(block)
+
+
+def test_acknowledge_with_report_clear_meets_a_sync_error():
+    for kind, offset in (("misplaced", 100), ("missing", 0)):
+        block, stimulus = tracking_pair(0x00FF)
+        block.feed(*stimulus.period())
+        assert block.pending_reports == 2
+        block.feed(*stimulus.period(), strobe_error=(kind, offset),
+                   meet=("error", acknowledge(block)))
+        assert not block.control & pf.ENABLE
+        assert block.irq_status & pf.SYNC_ERROR
+        assert block.pending_reports == 2
+        assert report_flag(block)
+
+    # with REPORT set the clear empties the batch, so the disable finds nothing to flag
+    block, stimulus = tracking_pair(0x00FF)
+    block.feed(*stimulus.period())
+    block.irq_status |= pf.REPORT_IRQ
+    block.feed(*stimulus.period(), strobe_error=("misplaced", 100),
+               meet=("error", acknowledge(block)))
+    assert block.pending_reports == 0
+    assert not report_flag(block)
+
+
+def test_meet_events():
+    block, stimulus = tracking_pair(0x00FF)
+    with pytest.raises(pf.ModelError):
+        block.feed(*stimulus.period(), meet=("error", lambda: None))
+    with pytest.raises(pf.ModelError):
+        block.feed(*stimulus.period(), strobe_error=("misplaced", 100), meet=(0, lambda: None))
+    with pytest.raises(pf.ModelError):
+        block.feed(*stimulus.period(), strobe_error=("misplaced", 100), meet=("start", lambda: None))
+    with pytest.raises(pf.ModelError):
+        block.feed(*stimulus.period(), meet=("end", lambda: None))
+
+
+def test_acknowledge_with_unknown_status():
+    block = coalescing(0x00FF)
+    block.irq_status = None
+    clear_report(block)
+    report_at(block)
+    with pytest.raises(pf.ModelError):
+        clear_report(block)
+
+
 def test_coalesce_write_keeps_the_counters():
     block = coalescing(0x0008)
     for number in range(4):
