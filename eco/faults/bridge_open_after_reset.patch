deliberate test bug: the bridge repair undone, the core half of the bridge opens at its first edge after a core reset and serves a request raised before the fabric half saw the reset
--- a/build/src/rtl/mca.sv
+++ b/build/src/rtl/mca.sv
@@ -188,7 +188,6 @@
     .fab_rst   (fab_rst),
     .core_clk  (core_clk),
     .core_rst  (core_rst),
-    .core_down (core_down),
     .scan_en   (scan_en),
     .br_req    (br_req),
     .br_write  (br_write),
--- a/build/src/rtl/mca_bridge.sv
+++ b/build/src/rtl/mca_bridge.sv
@@ -7,7 +7,6 @@
   input  logic        fab_rst,
   input  logic        core_clk,
   input  logic        core_rst,
-  input  logic        core_down,
   input  logic        scan_en,
   input  logic        br_req,
   input  logic        br_write,
@@ -40,9 +39,6 @@
 
   // Core half
   logic        req_sync;
-  logic        down_sync;
-  logic        down_seen_q;
-  logic        open_q;
   logic        busy_q;
   logic        work_q;
   logic        ack_q;
@@ -128,39 +124,10 @@
     .q   (req_sync)
   );
 
-  // Bring the fabric half's view of the core reset to the core half
-  mca_sync u_down_sync (
-    .clk (core_clk),
-    .d   (core_down),
-    .q   (down_sync)
-  );
-
-  // Close the core half at a core reset until the fabric half has seen it
-  // The fabric half drops its request, and starts none, while core_down is
-  // high. After a core reset the core half serves nothing until it has seen
-  // core_down high and then low again, with the request low. A request
-  // raised before the fabric half saw the reset is low by then, because the
-  // request falls by the fabric edge at which core_down falls and a fabric
-  // cycle outlasts the synchronizers' difference of one core cycle.
-  // core_down is high for some core cycles after the core half leaves reset:
-  // it falls 4 fabric edges after core_rst_n rises at the soonest, and the
-  // core half leaves reset 2 core edges after it.
-  always_ff @(posedge core_clk) begin
-    if (core_rst) begin
-      down_seen_q <= 1'b0;
-      open_q <= 1'b0;
-    end else begin
-      down_seen_q <= down_seen_q | down_sync;
-      open_q <= open_q | (down_seen_q & ~down_sync & ~req_sync);
-    end
-  end
-
   // Serve the request
-  // busy_q is high while the core half is closed, and otherwise falls only
-  // once the request is low with no access under way, which retires the
-  // acknowledge as well. The fabric half raises a request only while it sees
-  // busy_q and the acknowledge low, so no acknowledge of an earlier request
-  // can meet a new one.
+  // busy_q resets high, so after a core reset nothing is served until the
+  // request has been seen low. It falls only once the request is low with
+  // no access under way, which retires the acknowledge as well.
   assign acc_valid = req_sync & ~busy_q;
 
   always_ff @(posedge core_clk) begin
@@ -169,7 +136,7 @@
       work_q <= 1'b0;
       ack_q  <= 1'b0;
     end else begin
-      busy_q <= req_sync | work_q | ~open_q;
+      busy_q <= req_sync | work_q;
       work_q <= acc_valid | (work_q & ~acc_done);
       ack_q  <= acc_done | (ack_q & req_sync);
     end
