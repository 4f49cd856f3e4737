deliberate test bug: the pool repair undone, a buffered read decides whether its entry is free only when the read starts, so a second read of one entry that waits behind S7 writes can take the entry's next owner's data and free it
--- a/build/src/rtl/mca_pool.sv
+++ b/build/src/rtl/mca_pool.sv
@@ -82,10 +82,6 @@
   logic         read_start;
   logic         was_free;
   logic         entry_release;
-  logic         head_free_q;
-  logic         tail_free_q;
-  logic         ahead_same;
-  logic         accept_free;
   logic [1:0]   req_left;
   logic [1:0]   req_count_next;
 
@@ -189,19 +185,7 @@
   // Buffer the requests and read in a cycle without an S7 write
   assign req_accept = req_valid & req_ready_q;
   assign read_start = (req_count_q != 2'd0) & ~alloc;
-
-  // Decide at acceptance whether a request reads a free entry: the entry is
-  // free after the accept edge, or a read of the same entry that will free
-  // it waits ahead of the request. A request that then waits behind S7
-  // writes keeps this answer, even when its entry is freed and allocated
-  // again meanwhile; only a read of a used entry frees it.
-  assign ahead_same = (req_left == 2'd1) &
-                      (((req_count_q == 2'd2) ? req_tail_q : req_head_q) == req_idx) &
-                      ~((req_count_q == 2'd2) ? tail_free_q : head_free_q);
-  assign accept_free = (free_q[req_idx] & ~(alloc & (alloc_entry == req_idx))) |
-                       (entry_release & (req_head_q == req_idx)) |
-                       ahead_same;
-  assign was_free = head_free_q;
+  assign was_free = free_q[req_head_q];
   assign entry_release = read_start & ~was_free;
   assign req_left = req_count_q - {1'b0, read_start};
   assign req_count_next = req_left + {1'b0, req_accept};
@@ -219,14 +203,11 @@
   always_ff @(posedge clk) begin
     if (read_start) begin
       req_head_q <= (req_count_q == 2'd2) ? req_tail_q : req_idx;
-      head_free_q <= (req_count_q == 2'd2) ? tail_free_q : accept_free;
     end else if (req_accept && req_count_q == 2'd0) begin
       req_head_q <= req_idx;
-      head_free_q <= accept_free;
     end
     if (req_accept && req_left == 2'd1) begin
       req_tail_q <= req_idx;
-      tail_free_q <= accept_free;
     end
   end
 
