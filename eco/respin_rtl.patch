--- a/rtl/ginan_copy_issue.v
+++ b/rtl/ginan_copy_issue.v
@@ -22,6 +22,8 @@
   output reg  [7:0]        credits
 );
 
+  localparam [7:0] CREDIT_RESERVE = 8'd2;
+
   reg credit_seen;
   reg issue_allowed;
 
@@ -83,9 +85,9 @@
       credits <= credits_next;
   end
 
-  // Credit check on the next count. A metal-only change raises this bound
-  // to keep two credits for host writes, so keep it a lone compare.
-  wire credit_left = (credits_next > 8'd0);
+  // Credit check on the next count
+  // Issue stops with two credits left, which the back end keeps for host writes.
+  wire credit_left = (credits_next > CREDIT_RESERVE);
 
   always @(posedge clk) begin
     if (rst)
--- a/rtl/ginan_register_file.v
+++ b/rtl/ginan_register_file.v
@@ -158,6 +158,7 @@
   reg        decoded_readable;
   reg        decoded_writable;
 
+  reg        corrected_sticky;
   reg        uncorrectable_sticky;
   reg        insert_refused_sticky;
   reg        axi_error_sticky;
@@ -327,7 +328,7 @@
       R_ID:            read_value = {16'h6c01, BANKS_FIELD, LANES_FIELD};
       R_CTRL:          read_value = {31'd0, run};
       R_STATUS:        read_value = {23'd0, axi_error_sticky, insert_refused_sticky, uncorrectable_sticky,
-                                     1'b0, !defq_empty, heap_full, heap_empty, victim_busy, init_done};
+                                     corrected_sticky, !defq_empty, heap_full, heap_empty, victim_busy, init_done};
       R_HEAP_COUNT:    read_value = {21'd0, heap_count};
       R_BLOCKLIST_LO:  read_value = blocklist_base[31:0];
       R_BLOCKLIST_HI:  read_value = {24'd0, blocklist_base[39:32]};
@@ -403,10 +404,16 @@
 
   always @(posedge clk) begin
     if (local_reset) begin
+      corrected_sticky      <= 1'b0;
       uncorrectable_sticky  <= 1'b0;
       insert_refused_sticky <= 1'b0;
       axi_error_sticky      <= 1'b0;
     end else begin
+      if (event_any[C_CORRECTED])
+        corrected_sticky <= 1'b1;
+      else if (status_write && access_data[5])
+        corrected_sticky <= 1'b0;
+
       if (event_any[C_UNCORRECTABLE])
         uncorrectable_sticky <= 1'b1;
       else if (status_write && access_data[6])
@@ -459,8 +466,8 @@
   // Event counters
   // Each counter sums its sources in groups of four, adds the groups, then
   // accumulates, so a count lags its events by four cycles. The registered OR
-  // of the sources gates the sum, which keeps the corrected-event OR over all
-  // banks a register of its own for a later sticky status bit to reuse.
+  // of the sources gates the sum. The corrected-event OR over all banks also
+  // sets the corrected sticky bit, so that bit needs no OR tree of its own.
   assign event_bus = {victim_done, uncorrectable_event, corrected_event,
                       defer_event, cancel_event, swap_event, retire_count};
 
