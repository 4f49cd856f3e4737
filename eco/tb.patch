ECO 1: the model keeps the increment at the edge of a counter clear, and the counter_clear test puts a drop and two corrections on that edge

--- a/tb/mca_model.sv
+++ b/tb/mca_model.sv
@@ -4,6 +4,11 @@
   localparam int HISTORY = 1024;
   localparam int RING = 16;
 
+  // Sources of CORR_COUNT events
+  localparam int CORR_LOOKUP = 0;
+  localparam int CORR_TABLE_READ = 1;
+  localparam int CORR_POOL_READ = 2;
+
   typedef struct packed {
     logic [63:0] desc;
     logic [63:0] bitmap;
@@ -108,6 +113,23 @@
     longint      corr_clear_edge;
     longint      drop_clear_edge [16];
 
+    // counter events, each under the first edge whose snapshot holds it
+    logic [63:0] snap_deq_set [HISTORY];
+    int          event_drop [HISTORY];
+    int          event_corr [HISTORY][3];
+    logic [63:0] deq_set;
+    int          drop_event;
+    int          corr_next [3];
+    longint      last_drop_edge;
+    longint      last_corr_edge [3];
+
+    // Edges from the model's count of an event to the block's count, used by a clear at a known edge.
+    // The interface gives no edge for a drop or a correction, so the bench measures these at the ports.
+    int          drop_lag;
+    int          corr_lag [3];
+    bit          drop_lag_known;
+    bit          corr_lag_known [3];
+
     // descriptor link
     expected_out_t out_queue [$];
     longint last_out_edge;
@@ -155,6 +177,17 @@
         snap_corr[h] = 0;
         snap_free_low[h] = 128;
         snap_free_high[h] = 128;
+        snap_deq_set[h] = '0;
+        event_drop[h] = -1;
+        for (int s = 0; s < 3; s++) event_corr[h][s] = 0;
+      end
+      last_drop_edge = 0;
+      drop_lag = 0;
+      drop_lag_known = 0;
+      for (int s = 0; s < 3; s++) begin
+        last_corr_edge[s] = 0;
+        corr_lag[s] = 0;
+        corr_lag_known[s] = 0;
       end
       reset();
       clear_stats();
@@ -196,6 +229,9 @@
       deq_error = '0;
       for (int i = 0; i < 16; i++) drop_count[i] = 0;
       corr_count = 0;
+      deq_set = '0;
+      drop_event = -1;
+      for (int s = 0; s < 3; s++) corr_next[s] = 0;
       for (int s = 0; s < RING; s++) begin
         acc_valid[s] = 0;
         adm_valid[s] = 0;
@@ -267,6 +303,7 @@
       end else begin
         if (!table_written[g]) error($sformatf("bench: table read of unwritten group %0d", g));
         corr_count += table_corrections(g);
+        corr_next[CORR_TABLE_READ] += table_corrections(g);
 
         // A word corrected beside an uncorrectable one still sets bit 24
         if (table_bitmap_flips[g] >= 2 || table_field_flips[g] >= 2) begin
@@ -300,6 +337,8 @@
       adm_valid[s] = 0;
       crd_valid[s] = 0;
       deq_valid[s] = 0;
+      deq_set = '0;
+      drop_event = -1;
 
       if (crd_take && crd_to < num_dest) begin
         crd_valid[s] = 1;
@@ -330,6 +369,7 @@
       acc_profile[s] = int'(table_profile[g]);
       acc_table_error[s] = table_error_of(g);
       corr_count += table_corrections(g);
+      corr_next[CORR_LOOKUP] += table_corrections(g);
       stat_accepted++;
     endfunction
 
@@ -362,7 +402,10 @@
         r = return_of(s2, d);
         q = dequeue_of(s2, d);
         c = charge_of(s8, d);
-        if (deq_valid[s2] && deq_dest[s2] == d && q > depth[d]) deq_error[d] = 1'b1;
+        if (deq_valid[s2] && deq_dest[s2] == d && q > depth[d]) begin
+          deq_error[d] = 1'b1;
+          deq_set[d] = 1'b1;
+        end
         sum = credit[d] + r;
         if (sum > 65535) sum = 65535;
         sum = sum - c;
@@ -401,6 +444,7 @@
 
       if (acc_table_error[s]) begin
         drop_count[8 + tc]++;
+        drop_event = 8 + tc;
         stat_dropped++;
         return;
       end
@@ -424,6 +468,7 @@
       need = (prof_min[p] < 1) ? 1 : prof_min[p];
       if (n < need) begin
         drop_count[tc]++;
+        drop_event = tc;
         stat_dropped++;
         return;
       end
@@ -461,6 +506,14 @@
       snap_deq_error[h] = deq_error;
       for (int i = 0; i < 16; i++) snap_drop[h][i] = drop_count[i];
       snap_corr[h] = corr_count;
+      snap_deq_set[h] = deq_set;
+      event_drop[h] = drop_event;
+      if (drop_event >= 0) last_drop_edge = edge_index;
+      for (int s = 0; s < 3; s++) begin
+        event_corr[h][s] = corr_next[s];
+        if (corr_next[s] != 0) last_corr_edge[s] = edge_index;
+        corr_next[s] = 0;
+      end
       sure = 0;
       maybe = 0;
       for (int e = 0; e < 128; e++) begin
@@ -582,6 +635,7 @@
       pool_requested[rsp.index] = 0;
       pool_release_edge[rsp.index] = at_edge;
       corr_count += int'(rsp.corrected);
+      corr_next[CORR_POOL_READ] += int'(rsp.corrected);
       if (at_edge < longint'(rsp.accept_edge) + 3)
         error($sformatf("pool response at edge %0d for the request accepted at edge %0d, less than 3 edges",
                         at_edge, rsp.accept_edge));
@@ -600,21 +654,75 @@
       return 0;
     endfunction
 
-    function void reg_write(int address, logic [31:0] data);
-      int p;
-      if (address == 'h08) begin
-        corr_count = 0;
+    // Clear a drop counter (0 to 15) or CORR_COUNT (16) at an edge, keeping the events of that edge and later.
+    // At a block edge, each event is moved by the lag of its source.
+    function void clear_counter(int counter, longint at_edge, bit block_edge);
+      int unsigned kept;
+      longint from_edge;
+      int h;
+      int n;
+      kept = 0;
+
+      // Check that no event still to come in the model lands before the clear
+      if (block_edge && counter < 16 && edge_index + 2 + drop_lag < at_edge)
+        error("bench: a drop still to come could land before this clear");
+      for (int s = 0; s < 3; s++)
+        if (block_edge && counter == 16 && corr_lag_known[s] && edge_index + 2 + corr_lag[s] < at_edge)
+          error($sformatf("bench: a correction of source %0d still to come could land before this clear", s));
+
+      from_edge = at_edge - 64;
+      if (from_edge <= reset_edge) from_edge = reset_edge + 1;
+      if (counter == 16 && from_edge <= corr_clear_edge) from_edge = corr_clear_edge + 1;
+      if (counter < 16 && from_edge <= drop_clear_edge[counter]) from_edge = drop_clear_edge[counter] + 1;
+      for (longint t = from_edge; t <= edge_index + 1; t++) begin
+        h = history_slot(t);
+        if (counter < 16) begin
+          if (t <= edge_index && event_drop[h] == counter) begin
+            if (block_edge && !drop_lag_known) error("bench: drop counter cleared at a block edge before the drop lag is known");
+            if (t + (block_edge ? drop_lag : 0) >= at_edge) kept++;
+          end
+        end else begin
+          for (int s = 0; s < 3; s++) begin
+            n = (t > edge_index) ? corr_next[s] : event_corr[h][s];
+            if (n == 0) continue;
+            if (block_edge && !corr_lag_known[s])
+              error($sformatf("bench: CORR_COUNT cleared at a block edge near an event of source %0d, whose lag is not known", s));
+            if (t + (block_edge ? corr_lag[s] : 0) >= at_edge) kept += n;
+          end
+        end
+      end
+      if (counter < 16) begin
+        drop_count[counter] = kept;
+        drop_clear_edge[counter] = edge_index;
+      end else begin
+        corr_count = kept;
         corr_clear_edge = edge_index;
       end
+    endfunction
+
+    // Clear DEQ_ERR bits at an edge; an error set at that edge or later stays set
+    function void deq_clear(logic [63:0] mask, longint at_edge);
+      logic [63:0] kept;
+      int h;
+      kept = '0;
+      for (longint t = at_edge; t <= edge_index; t++) begin
+        h = history_slot(t);
+        kept |= snap_deq_set[h] & mask;
+        snap_deq_error[h] = (snap_deq_error[h] & ~mask) | kept;
+      end
+      deq_error = (deq_error & ~mask) | kept;
+    endfunction
+
+    // A write takes effect at the edge where its access ends, unless the bench knows the edge
+    function void reg_write(int address, logic [31:0] data);
+      int p;
+      if (address == 'h08) clear_counter(16, edge_index, 0);
       else if (address == 'h0C) inj_ctrl = data & 32'h3;
       else if (address == 'h10) inj_check = data & 32'h7FFF;
       else if (address == 'h14) inj_data = data & 32'h3F7F;
-      else if (address == 'h18) deq_error[31:0] = deq_error[31:0] & ~data;
-      else if (address == 'h1C) deq_error[63:32] = deq_error[63:32] & ~data;
-      else if (address >= 'h40 && address <= 'h7C) begin
-        drop_count[(address - 'h40) / 4] = 0;
-        drop_clear_edge[(address - 'h40) / 4] = edge_index;
-      end
+      else if (address == 'h18) deq_clear({32'd0, data}, edge_index);
+      else if (address == 'h1C) deq_clear({data, 32'd0}, edge_index);
+      else if (address >= 'h40 && address <= 'h7C) clear_counter((address - 'h40) / 4, edge_index, 0);
       else if (address == 'h80) begin
         tbl_lo = data;
         tbl_lo_mask = '1;
@@ -635,6 +743,19 @@
       end
     endfunction
 
+    // Write of a counter or DEQ_ERR word whose effect edge the bench has found at the ports
+    function void reg_write_at(int address, logic [31:0] data, longint at_edge);
+      if (at_edge > edge_index || at_edge <= edge_index - 64 || at_edge <= reset_edge) begin
+        error($sformatf("bench: write of 0x%04h placed at edge %0d, out of reach at edge %0d", address, at_edge, edge_index));
+        return;
+      end
+      if (address == 'h08) clear_counter(16, at_edge, 1);
+      else if (address == 'h18) deq_clear({32'd0, data}, at_edge);
+      else if (address == 'h1C) deq_clear({data, 32'd0}, at_edge);
+      else if (address >= 'h40 && address <= 'h7C) clear_counter((address - 'h40) / 4, at_edge, 1);
+      else error($sformatf("bench: no rule for a write of 0x%04h at a known edge", address));
+    endfunction
+
     // Value of a register that holds still during the access, with the bits that are defined
     function automatic bit static_value(int address, output logic [31:0] value, output logic [31:0] mask);
       int p;
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -233,6 +233,7 @@
   longint      last_accept_edge = 0;
   longint      last_crd_edge = 0;
   longint      last_deq_edge = 0;
+  longint      last_req_edge = 0;
 
   always @(negedge core_rst_n) core_reset_event = 1;
 
@@ -464,6 +465,7 @@
       if (accepted) last_accept_edge = model.edge_index;
       if (crd_taken) last_crd_edge = model.edge_index;
       if (deq_taken) last_deq_edge = model.edge_index;
+      if (req_taken) last_req_edge = model.edge_index;
 
       if (out_valid && (!prev_out_valid || prev_out_taken)) model.out_shown(model.edge_index - 1);
       if (out_taken) model.out_transfer(model.edge_index, out_desc, out_bitmap, out_ptr);
@@ -2258,6 +2260,338 @@
     for (int i = 0; i < 16; i++) if (model.drop_count[i] != 0) fail($sformatf("bench: DROP[%0d] still set after its clear", i));
   endtask
 
+  // Timed accesses
+  // A timed access starts TIMED_LEAD fabric cycles after the fabric edge
+  // taken as its base, and its core events are placed in edges after that
+  // base, so every timed access meets the core clock at the same phase.
+  localparam int TIMED_LEAD = 6;
+  localparam int TIMED_DEQUEUE = 0;
+  localparam int TIMED_DESC = 1;
+  localparam int TIMED_REQUEST = 2;
+  localparam int NO_EVENT = -99;
+  longint      timed_base = 0;
+  int          timed_start = -1;
+  int          timed_write_cycles = -1;
+  int          timed_read_cycles = -1;
+  int          timed_kind [$];
+  int          timed_offset [$];
+  logic [63:0] timed_arg [$];
+
+  // Queue an event of the next timed access
+  // The offset is the edge at which the dequeue of 1 is sampled, the
+  // descriptor accepted or the pool request taken.
+  task automatic timed_event(int kind, int offset, logic [63:0] arg);
+    timed_kind.push_back(kind);
+    timed_offset.push_back(offset);
+    timed_arg.push_back(arg);
+  endtask
+
+  // Run a timed access and its events
+  task automatic timed_access(int address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
+                              output longint first_edge, output longint last_edge);
+    int resp;
+    int last;
+    int cycles;
+    longint landed;
+
+    // Start from a fabric edge with the bridge idle
+    fab_tick(4);
+    timed_base = model.edge_index;
+    last = 0;
+    foreach (timed_offset[i]) begin
+      if (timed_offset[i] < ((timed_kind[i] == TIMED_DEQUEUE) ? 2 : 3))
+        fail($sformatf("bench: timed event at edge +%0d is too early to place", timed_offset[i]));
+      if (timed_offset[i] > last) last = timed_offset[i];
+    end
+
+    fork
+      begin
+        fab_tick(TIMED_LEAD);
+        ahb_access(address, write, wdata, WORD, NONSEQ, 1, rdata, resp, first_edge, last_edge);
+      end
+      begin
+        for (int e = 1; e < last; e++) begin
+          tick(1);
+          if (model.edge_index != timed_base + e) fail("bench: core edges of a timed access out of step");
+          foreach (timed_kind[i]) begin
+            if (timed_kind[i] == TIMED_DEQUEUE && timed_offset[i] == e + 1) push_dequeue(int'(timed_arg[i]), 1);
+            if (timed_kind[i] == TIMED_DESC && timed_offset[i] == e + 2) send(timed_arg[i]);
+            if (timed_kind[i] == TIMED_REQUEST && timed_offset[i] == e + 2) read_entry(int'(timed_arg[i]));
+          end
+        end
+      end
+    join
+    tick(3);
+    if (resp != OKAY) fail($sformatf("timed access to 0x%04h ended with response %0d", address, resp));
+
+    // Check where each event landed
+    foreach (timed_kind[i]) begin
+      if (timed_kind[i] == TIMED_DEQUEUE) landed = last_deq_edge;
+      else if (timed_kind[i] == TIMED_DESC) landed = last_accept_edge;
+      else landed = last_req_edge;
+      if (landed != timed_base + timed_offset[i])
+        fail($sformatf("bench: timed event %0d landed at edge +%0d, placed at +%0d", timed_kind[i], landed - timed_base, timed_offset[i]));
+    end
+    timed_kind.delete();
+    timed_offset.delete();
+    timed_arg.delete();
+
+    // Compare the timing with the first timed access
+    if (timed_start < 0) timed_start = int'(first_edge - timed_base);
+    if (first_edge - timed_base != longint'(timed_start))
+      fail($sformatf("bench: timed access started at edge +%0d, the first at +%0d", first_edge - timed_base, timed_start));
+    cycles = int'(access_end_fab_edge - access_start_fab_edge);
+    if (write) begin
+      if (timed_write_cycles < 0) timed_write_cycles = cycles;
+      if (cycles != timed_write_cycles)
+        fail($sformatf("timed write of 0x%04h took %0d fabric cycles, the first %0d", address, cycles, timed_write_cycles));
+    end else begin
+      if (timed_read_cycles < 0) timed_read_cycles = cycles;
+      if (cycles != timed_read_cycles)
+        fail($sformatf("timed read of 0x%04h took %0d fabric cycles, the first %0d", address, cycles, timed_read_cycles));
+    end
+  endtask
+
+  // Find the single change in a row of outcomes, -1 for none or several
+  function automatic int single_step(bit outcome [$]);
+    int step;
+    step = -1;
+    for (int i = 1; i < outcome.size(); i++) begin
+      if (outcome[i] != outcome[i - 1]) begin
+        if (step >= 0) return -1;
+        step = i;
+      end
+    end
+    return step;
+  endfunction
+
+  // Write a pool entry with one bitmap bit inverted
+  task automatic corrected_entry(output int entry);
+    reg_write('h0C, 2);
+    send(make_desc(752, 64, 1));
+    wait_out_drained();
+    reg_write('h0C, 0);
+    entry = 0;
+    if (reader_queue.size() != 1) begin
+      fail($sformatf("bench: %0d pool entries waiting, expected the one just written", reader_queue.size()));
+      return;
+    end
+    entry = reader_queue.pop_front();
+    void'(reader_time.pop_front());
+  endtask
+
+  // Find the edge at which the block counts an event
+  // Each timed read has one event, placed at each edge in turn up to the
+  // read edge. The delay is taken from the placement and the lag from the
+  // model's own count.
+  task automatic count_edge(int kind, int address, logic [63:0] arg, int read_edge, string what,
+                            output int delay, output int lag);
+    bit          seen [$];
+    int          placed [$];
+    int          counted [$];
+    int unsigned start_count;
+    logic [31:0] value;
+    longint      first_edge;
+    longint      last_edge;
+    longint      model_edge;
+    int          entry;
+    int          step;
+    delay = 0;
+    lag = 0;
+    for (int offset = read_edge - 14; offset <= read_edge; offset++) begin
+      if (kind == TIMED_REQUEST) begin
+        corrected_entry(entry);
+        arg = 64'(entry);
+      end
+      start_count = (address == 'h08) ? model.corr_count : model.drop_count[(address - 'h40) / 4];
+      timed_event(kind, offset, arg);
+      timed_access(address, 0, 0, value, first_edge, last_edge);
+      model.reg_read_check(address, value, first_edge, last_edge);
+      if (value != start_count && value != start_count + 1)
+        fail($sformatf("counter 0x%04h read %0d around one %s, from %0d", address, value, what, start_count));
+      seen.push_back(value == start_count + 1);
+      wait_idle(16);
+
+      // Compare the model's edge with the placement
+      if (address != 'h08) model_edge = model.last_drop_edge;
+      else if (kind == TIMED_DESC) model_edge = model.last_corr_edge[CORR_LOOKUP];
+      else model_edge = model.last_corr_edge[CORR_POOL_READ];
+      if (model_edge <= timed_base) fail($sformatf("bench: the model counted no %s", what));
+      placed.push_back(offset);
+      counted.push_back(int'(model_edge - timed_base));
+      if (counted[$] - offset != counted[0] - placed[0]) fail($sformatf("bench: the model counts a %s at varying edges", what));
+      note($sformatf("%s placed at edge +%0d, counter read %0d from %0d", what, offset, value, start_count));
+    end
+    step = single_step(seen);
+    if (step < 0 || !seen[0]) begin
+      fail($sformatf("bench: the reads found no single edge for a %s", what));
+      return;
+    end
+    delay = read_edge - placed[step - 1];
+    lag = read_edge - counted[step - 1];
+    note($sformatf("a %s is counted %0d edges after its placement, %0d after the model's count", what, delay, lag));
+  endtask
+
+  // Counter clears at the edge of an increment
+  task automatic test_counter_clear();
+    bit          outcome [$];
+    logic [31:0] value;
+    logic [31:0] data;
+    int          resp;
+    longint      first_edge;
+    longint      last_edge;
+    int          window_first;
+    int          window_last;
+    int          read_edge;
+    int          write_edge;
+    int          drop_delay;
+    int          lookup_delay;
+    int          pool_delay;
+    int          step;
+    int          entry;
+    int          z;
+    int          case_lookup [5];
+    int          case_pool [5];
+    int          case_want [5];
+    string       case_name [5];
+    power_on();
+    z = model.num_dest - 1;
+
+    // Write a dropped, a corrected and a pruned group
+    write_profile(1, 0, 16383, 1);
+    write_profile(8, 0, 16383, 60);
+    write_group(750, 64'h3, 16'h7500, 8);
+    reg_write('h14, 32'h0045);
+    reg_write('h0C, 1);
+    write_group(751, 64'h3, 16'h7510, 8);
+    reg_write('h0C, 0);
+    write_group(752, 64'h7 | (64'd1 << z), 16'h7520, 1);
+    for (int d = 0; d < 3; d++) grant(d, 200);
+    wait_returns();
+    reader_hold = 1;
+
+    note("timed read of DEQ_ERR_LO alone");
+    timed_access('h18, 0, 0, value, first_edge, last_edge);
+    model.reg_read_check('h18, value, first_edge, last_edge);
+    window_first = int'(first_edge - timed_base);
+    window_last = int'(last_edge - timed_base);
+    note($sformatf("a timed access runs from edge +%0d to +%0d of its base", window_first, window_last));
+
+    // Find the read edge
+    // A dequeue error is set exactly 2 edges after its dequeue, so a sweep of
+    // the error across a timed read finds the edge whose registers it returns.
+    note("read edge: a dequeue error at each edge of a timed DEQ_ERR_LO read");
+    outcome.delete();
+    for (int e = window_first; e <= window_last; e++) begin
+      timed_event(TIMED_DEQUEUE, e - 2, 20);
+      timed_access('h18, 0, 0, value, first_edge, last_edge);
+      model.reg_read_check('h18, value, first_edge, last_edge);
+      outcome.push_back(value[20]);
+      note($sformatf("dequeue error at edge +%0d, bit 20 read %0d", e, value[20]));
+      reg_write('h18, 32'd1 << 20);
+    end
+    step = single_step(outcome);
+    if (step < 0 || !outcome[0]) begin
+      fail("bench: the DEQ_ERR_LO reads found no single read edge");
+      return;
+    end
+    read_edge = window_first + step - 1;
+    note($sformatf("a timed read returns the registers after edge +%0d", read_edge));
+
+    // Find the write edge
+    // A dequeue error set at the edge of its clear stays set and one set
+    // earlier is cleared, under the rule of release 1.0 as under ECO 1. The
+    // model can't place these writes yet, so the bit is read without its
+    // check and cleared again.
+    note("write edge: a dequeue error at each edge of a timed DEQ_ERR_LO clear");
+    outcome.delete();
+    for (int e = window_first; e <= window_last; e++) begin
+      timed_event(TIMED_DEQUEUE, e - 2, 20);
+      timed_access('h18, 1, 32'd1 << 20, value, first_edge, last_edge);
+      model.reg_write('h18, 32'd1 << 20);
+      ahb_access('h18, 0, 0, WORD, NONSEQ, 0, value, resp, first_edge, last_edge);
+      if (resp != OKAY) fail("read of DEQ_ERR_LO after a timed clear not served");
+      outcome.push_back(value[20]);
+      note($sformatf("dequeue error at edge +%0d, bit 20 after the clear %0d", e, value[20]));
+      reg_write('h18, 32'd1 << 20);
+    end
+    step = single_step(outcome);
+    if (step < 0 || outcome[0]) begin
+      fail("bench: the DEQ_ERR_LO clears found no single write edge");
+      return;
+    end
+    write_edge = window_first + step;
+    note($sformatf("a timed write takes effect at edge +%0d", write_edge));
+
+    // Repeat three clears with the model told the edge
+    note("DEQ_ERR_LO clears at the write edge, judged by the model");
+    for (int delta = -1; delta <= 1; delta++) begin
+      timed_event(TIMED_DEQUEUE, write_edge + delta - 2, 20);
+      timed_access('h18, 1, 32'd1 << 20, value, first_edge, last_edge);
+      model.reg_write_at('h18, 32'd1 << 20, timed_base + write_edge);
+      tick(8);
+      reg_read('h18, value);
+      note($sformatf("dequeue error %0d edges from the clear, bit 20 read %0d, expected %0d", delta, value[20], delta >= 0));
+      if (value[20] !== (delta >= 0))
+        fail($sformatf("DEQ_ERR_LO bit 20 read %0d after an error %0d edges from its clear, expected %0d", value[20], delta, delta >= 0));
+      reg_write('h18, 32'd1 << 20);
+    end
+
+    // Find where the block counts each event
+    // The interface gives no edge for a drop or a correction, so each is
+    // measured against the read edge, which shares the register stage.
+    note("drop edge: one drop at each edge before a timed DROP[3] read");
+    count_edge(TIMED_DESC, 'h4C, make_desc(750, 64, 3), read_edge, "drop", drop_delay, model.drop_lag);
+    model.drop_lag_known = 1;
+    note("lookup edge: one corrected lookup at each edge before a timed CORR_COUNT read");
+    count_edge(TIMED_DESC, 'h08, make_desc(751, 64, 5), read_edge, "corrected lookup", lookup_delay, model.corr_lag[CORR_LOOKUP]);
+    model.corr_lag_known[CORR_LOOKUP] = 1;
+    note("pool read edge: one corrected pool read at each edge before a timed CORR_COUNT read");
+    count_edge(TIMED_REQUEST, 'h08, 0, read_edge, "corrected pool read", pool_delay, model.corr_lag[CORR_POOL_READ]);
+    model.corr_lag_known[CORR_POOL_READ] = 1;
+
+    // Clear DROP[3] around its drop
+    for (int delta = 1; delta >= -1; delta--) begin
+      data = rand32();
+      note($sformatf("DROP[3] cleared with a drop %0d edges from the write edge +%0d", delta, write_edge));
+      timed_event(TIMED_DESC, write_edge + delta - drop_delay, make_desc(750, 64, 3));
+      timed_access('h4C, 1, data, value, first_edge, last_edge);
+      model.reg_write_at('h4C, data, timed_base + write_edge);
+      wait_idle(16);
+      reg_read('h4C, value);
+      note($sformatf("DROP[3] read %0d, expected %0d", value, delta >= 0));
+      if (value !== 32'(delta >= 0))
+        fail($sformatf("DROP[3] read %0d after a clear with a drop %0d edges from it, expected %0d", value, delta, delta >= 0));
+    end
+
+    // Clear CORR_COUNT around its corrections
+    case_lookup = '{1, 0, 0, NO_EVENT, -1};
+    case_pool = '{1, 0, NO_EVENT, 0, -1};
+    case_want = '{2, 2, 1, 1, 0};
+    case_name[0] = "a corrected lookup and a corrected pool read counted one edge later";
+    case_name[1] = "a corrected lookup and a corrected pool read counted at that edge";
+    case_name[2] = "a corrected lookup counted at that edge";
+    case_name[3] = "a corrected pool read counted at that edge";
+    case_name[4] = "a corrected lookup and a corrected pool read counted one edge earlier";
+    for (int c = 0; c < 5; c++) begin
+      data = rand32();
+      if (case_pool[c] != NO_EVENT) corrected_entry(entry);
+      note($sformatf("CORR_COUNT cleared at edge +%0d with %s", write_edge, case_name[c]));
+      if (case_lookup[c] != NO_EVENT) timed_event(TIMED_DESC, write_edge + case_lookup[c] - lookup_delay, make_desc(751, 64, 5));
+      if (case_pool[c] != NO_EVENT) timed_event(TIMED_REQUEST, write_edge + case_pool[c] - pool_delay, 64'(entry));
+      timed_access('h08, 1, data, value, first_edge, last_edge);
+      model.reg_write_at('h08, data, timed_base + write_edge);
+      wait_idle(16);
+      reg_read('h08, value);
+      note($sformatf("CORR_COUNT read %0d, expected %0d", value, case_want[c]));
+      if (value !== 32'(case_want[c]))
+        fail($sformatf("CORR_COUNT read %0d after a clear with %s, expected %0d", value, case_name[c], case_want[c]));
+    end
+    reader_hold = 0;
+    wait_idle();
+    audit(0);
+  endtask
+
   // Core reset alone in mid-traffic, the link partners reset with it
   task automatic test_core_reset();
     logic [31:0] data;
@@ -2540,7 +2874,7 @@
     test_chosen = 1;
     case (test_name)
       "workload", "backpressure", "loop", "prune", "poolfull", "ecc", "extremes", "ahb",
-      "core_reset", "short_reset", "fab_reset": ;
+      "counter_clear", "core_reset", "short_reset", "fab_reset": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -2615,6 +2949,14 @@
       test_done = 1;
     end
   end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "counter_clear") begin
+      test_counter_clear();
+      test_done = 1;
+    end
+  end
 
   initial begin
     wait (test_chosen);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,7 +7,7 @@
 build=build/tb
 kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
 
-all_tests="workload backpressure loop prune poolfull ecc extremes ahb core_reset short_reset fab_reset"
+all_tests="workload backpressure loop prune poolfull ecc extremes ahb counter_clear core_reset short_reset fab_reset"
 design=rtl
 design_files=()
 defines=()
