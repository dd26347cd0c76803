--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -348,7 +348,9 @@
 
     // report coalescing, compared with the counters and fields as they stand after this edge
     assign coalesce_write = reg_write & (addr[4:0] == 5'h17);
-    assign report_clear = reg_write & (addr[4:0] == 5'h10) & data[1];
+    // A write of 1 to REPORT starts a new batch only while REPORT is set, so that a repeated
+    // acknowledge keeps the reports counted since the first one (release 1.2).
+    assign report_clear = reg_write & (addr[4:0] == 5'h10) & data[1] & irq_status[1];
     assign enable_next = ~sync_error & ((reg_write & (addr[4:0] == 5'h01)) ? data[0] : enable);
     assign pending_up = (pending_reports != 8'hff) ? pending_reports + 8'd1 : pending_reports;
     assign pending_base = report_clear ? 8'd0 : pending_reports;
