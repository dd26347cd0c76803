--- a/rtl/reg_file.sv	2026-12-22 16:52:23.604023185 +0000
+++ b/rtl/reg_file.sv	2026-12-22 17:10:30.183342117 +0000
@@ -109,7 +109,29 @@
     logic [15:0]   reports;
     logic [15:0]   sweeps;
     logic [23:0]   periods;
+    logic [7:0]    coalesce_count;
+    logic [7:0]    coalesce_timeout;
+    logic [7:0]    pending_reports;
+    logic [7:0]    elapsed_periods;
+    logic          coalesce_write;
+    logic          report_clear;
+    logic          enable_next;
+    logic [7:0]    pending_base;
+    logic [7:0]    pending_next;
+    logic [7:0]    pending_up;
+    logic [7:0]    elapsed_next;
+    logic [7:0]    elapsed_up;
+    logic          elapsed_step;
+    logic          pending_some;
+    logic          count_hit_kept;
+    logic          count_hit_written;
+    logic          count_hit;
+    logic          timeout_hit_kept;
+    logic          timeout_hit_written;
+    logic          timeout_hit;
+    logic          report_due;
     logic [5:0]    events;
+    logic [5:0]    status_events;
     logic [7:0]    status_bits;
     logic          enable_fall;
     logic          count_enable;
@@ -133,7 +155,7 @@
     assign locked = enable | filling;
     assign wide = (select == 3'd2) | (select == 3'd4) | (select == 3'd5);
     assign table_ok = (select <= 3'd5) & ~word[8] & ((select != 3'd4) | (word[7:6] == 2'd0)) & (wide | ~half) & ~locked;
-    assign reg_mapped = (addr[13:5] == 9'd0) & (addr[4:0] <= 5'h16);
+    assign reg_mapped = (addr[13:5] == 9'd0) & (addr[4:0] <= 5'h17);
     assign reg_readonly = (addr[4:0] == 5'h00) | (addr[4:0] == 5'h02) | (addr[4:0] == 5'h0f);
     assign reg_locked = locked & (addr[4:0] >= 5'h03) & (addr[4:0] <= 5'h0e);
     assign reg_write = execute & is_write & ~is_table & reg_mapped & ~reg_readonly & ~reg_locked;
@@ -324,8 +346,41 @@
     assign hyp_queue_write = reg_write & (addr[4:0] == 5'h0e);
     assign queue_wdata = data[16:0];
 
+    // report coalescing, compared with the counters and fields as they stand after this edge
+    assign coalesce_write = reg_write & (addr[4:0] == 5'h17);
+    assign report_clear = reg_write & (addr[4:0] == 5'h10) & data[1];
+    assign enable_next = ~sync_error & ((reg_write & (addr[4:0] == 5'h01)) ? data[0] : enable);
+    assign pending_up = (pending_reports != 8'hff) ? pending_reports + 8'd1 : pending_reports;
+    assign pending_base = report_clear ? 8'd0 : pending_reports;
+    assign pending_next = (report_commit && pending_base != 8'hff) ? pending_base + 8'd1 : pending_base;
+    assign elapsed_step = period_start & (pending_reports != 8'd0);
+    assign elapsed_up = (elapsed_periods != 8'hff) ? elapsed_periods + 8'd1 : elapsed_periods;
+
+    always_comb begin
+        elapsed_next = elapsed_periods;
+        if (report_clear)
+            elapsed_next = 8'd0;
+        else if (elapsed_step)
+            elapsed_next = elapsed_up;
+    end
+
+    // The comparisons run on the registers and on the write data side by side, so that the decode of
+    // the access only selects among them at the end: a write of IRQ_COALESCE never clears REPORT.
+    assign pending_some = report_clear ? report_commit : (report_commit | (pending_reports != 8'd0));
+    assign count_hit_kept = report_clear ? (report_commit & (coalesce_count <= 8'd1))
+                                         : ((report_commit ? pending_up : pending_reports) >= coalesce_count);
+    assign count_hit_written = (report_commit ? pending_up : pending_reports) >= data[7:0];
+    assign count_hit = coalesce_write ? count_hit_written : count_hit_kept;
+    assign timeout_hit_kept = ~report_clear & (coalesce_timeout != 8'd0) &
+                              ((elapsed_step ? elapsed_up : elapsed_periods) >= coalesce_timeout);
+    assign timeout_hit_written = (data[15:8] != 8'd0) & ((elapsed_step ? elapsed_up : elapsed_periods) >= data[15:8]);
+    assign timeout_hit = coalesce_write ? timeout_hit_written : timeout_hit_kept;
+    assign report_due = pending_some & (count_hit | timeout_hit | ~enable_next);
+
     // counter bank, a write wins over a count and an event over a clear
+    // The gate opens on every event that can change the coalescing state, so report_due needs no term of its own.
     assign events = {fill_done, sweep_done, report_drop, cand_drop, report_commit, sync_error};
+    assign status_events = {fill_done, sweep_done, report_drop, cand_drop, report_due, sync_error};
     assign count_enable = (events != 6'd0) | period_start | reg_write;
 
     clock_gate u_count_gate (
@@ -345,11 +400,21 @@
             reports <= '0;
             sweeps <= '0;
             periods <= '0;
+            coalesce_count <= 8'd1;
+            coalesce_timeout <= '0;
+            pending_reports <= '0;
+            elapsed_periods <= '0;
         end else begin
             if (reg_write && addr[4:0] == 5'h10)
-                irq_status <= (irq_status & ~data[5:0]) | events;
+                irq_status <= (irq_status & ~data[5:0]) | status_events;
             else
-                irq_status <= irq_status | events;
+                irq_status <= irq_status | status_events;
+            if (coalesce_write) begin
+                coalesce_count <= data[7:0];
+                coalesce_timeout <= data[15:8];
+            end
+            pending_reports <= pending_next;
+            elapsed_periods <= elapsed_next;
             if (reg_write && addr[4:0] == 5'h11)
                 irq_enable <= data[5:0];
             if (reg_write && addr[4:0] == 5'h12)
@@ -381,7 +446,7 @@
 
     always_comb begin
         case (addr[4:0])
-            5'h00: reg_value = {16'h5046, 8'h01, 8'(LANES)};
+            5'h00: reg_value = {16'h5046, 8'h02, 8'(LANES)};
             5'h01: reg_value = {30'd0, coarse_enable, enable};
             5'h02: reg_value = {24'd0, status_bits};
             5'h03: reg_value = {24'd0, poly};
@@ -404,6 +469,7 @@
             5'h14: reg_value = {16'd0, reports};
             5'h15: reg_value = {16'd0, sweeps};
             5'h16: reg_value = {8'd0, periods};
+            5'h17: reg_value = {16'd0, coalesce_timeout, coalesce_count};
             default: reg_value = '0;
         endcase
     end
