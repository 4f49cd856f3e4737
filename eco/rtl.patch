ECO 1: a counter clear keeps the increment of its edge

--- a/rtl/mca_regs.sv
+++ b/rtl/mca_regs.sv
@@ -340,7 +340,8 @@
   assign tbl_prof   = tbl_fields_q[19:16];
 
   // Count corrected errors
-  // A write clears the counter and wins over an event at the same edge.
+  // A write clears the counter, and the counts of the same edge are its
+  // new value.
   assign corr_clear = base_we & (addr_q[4:2] == 3'd2);
   assign corr_step  = {1'b0, corr_events[0]} + {1'b0, corr_events[1]};
 
@@ -352,8 +353,10 @@
   );
 
   always_ff @(posedge corr_clk) begin
-    if (rst | corr_clear) begin
+    if (rst) begin
       corr_q <= '0;
+    end else if (corr_clear) begin
+      corr_q <= 32'(corr_step);
     end else begin
       corr_q <= corr_q + 32'(corr_step);
     end
@@ -378,8 +381,8 @@
 
   // Count drops
   // One drop per cycle at most, so the sixteen counters share one
-  // incrementer. A write clears a counter and wins over a drop at the same
-  // edge.
+  // incrementer. A write clears a counter, and a drop at the same edge
+  // makes it 1.
   assign drop_index = {drop_reason, drop_tc};
   assign drop_next  = drop_count[drop_index] + 32'd1;
 
@@ -400,8 +403,10 @@
     );
 
     always_ff @(posedge count_clk) begin
-      if (rst | clear) begin
+      if (rst) begin
         count_q <= '0;
+      end else if (clear) begin
+        count_q <= 32'(hit);
       end else begin
         count_q <= drop_next;
       end
