diff --git a/tb/mca_model.sv b/tb/mca_model.sv
index 5f4fbe6..352a8bc 100644
--- a/tb/mca_model.sv
+++ b/tb/mca_model.sv
@@ -326,6 +326,23 @@ package mca_model_pkg;
       table_cmd_pending = 0;
     endfunction
 
+    // Group entry and staging registers as read back after a table write that a core reset cut short.
+    // Such a write may or may not have reached the table, so the bench checks the read-back and the model takes it.
+    function void table_adopt(int g, logic [31:0] lo, logic [31:0] hi, logic [31:0] fields);
+      table_bitmap[g] = {hi, lo};
+      table_ptr[g] = fields[15:0];
+      table_profile[g] = fields[19:16];
+      table_bitmap_flips[g] = 0;
+      table_field_flips[g] = 0;
+      table_written[g] = 1;
+      tbl_lo = lo;
+      tbl_hi = hi;
+      tbl_fields = fields;
+      tbl_lo_mask = '1;
+      tbl_hi_mask = '1;
+      tbl_fields_mask = '1;
+    endfunction
+
     // Core edge: record transfers, update counters, decide the packet accepted 5 edges ago
     function void core_edge(bit accept, logic [63:0] desc,
                             bit crd_take, int crd_to, int crd_units,
diff --git a/tb/mca_tb.sv b/tb/mca_tb.sv
index 1f67201..c339967 100644
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -30,8 +30,10 @@ module mca_tb;
   end
 
   // The fabric clock starts at an odd phase so that its edges never meet core edges
+  localparam real FAB_PHASE = 0.317;
+
   initial begin
-    #(0.317);
+    #(FAB_PHASE);
     forever #(fab_half_ns) fab_clk = ~fab_clk;
   end
 
@@ -237,6 +239,34 @@ module mca_tb;
 
   always @(negedge core_rst_n) core_reset_event = 1;
 
+  // Pool link record for directed checks
+  typedef struct {
+    int          index;
+    longint      request_edge;
+    longint      answer_edge;
+    bit          err;
+    logic [63:0] bitmap;
+    logic [10:0] group;
+    logic [15:0] ptr;
+  } pool_answer_t;
+
+  typedef struct {
+    logic [63:0] desc;
+    longint      taken_edge;
+    logic [63:0] bitmap;
+    logic [15:0] ptr;
+  } output_record_t;
+
+  bit             link_log_on = 0;
+  int             pool_log_index [$];
+  longint         pool_log_edge [$];
+  pool_answer_t   pool_answers [$];
+  output_record_t link_outputs [$];
+
+  // Cycles of in_ready low once it has risen after a reset
+  longint slot_count = 0;
+  longint slot_count_at_fall = 0;
+
   function automatic void link_reset();
     src_queue.delete();
     src_present = 0;
@@ -445,12 +475,13 @@ module mca_tb;
           fail($sformatf("out_* changed before its transfer: valid %b desc %h, was desc %h", out_valid, out_desc, prev_out_desc));
       end
 
-      // table slot: in_ready low while a table command is pending
+      // table slot: in_ready low while a table command is pending, once in_ready has risen after the reset
       if (!in_ready) begin
         in_ready_low_total++;
         in_ready_low_run++;
         if (in_ready_low_run > in_ready_low_run_max) in_ready_low_run_max = in_ready_low_run;
-        if (model.table_cmd_pending) begin
+        if (in_ready_seen) slot_count++;
+        if (model.table_cmd_pending && in_ready_seen) begin
           model.table_slot();
           table_slot_total++;
         end
@@ -477,6 +508,7 @@ module mca_tb;
 
       if (pool_rsp_valid) model.pool_response(model.edge_index, pool_rsp_bitmap, pool_rsp_group, pool_rsp_ptr, pool_rsp_err);
       if (req_taken) model.pool_request(model.edge_index, int'(pool_req_idx));
+      if (link_log_on) log_link(req_taken, out_taken);
 
       // accepts while the sink stalls
       if (!out_ready) begin
@@ -497,6 +529,33 @@ module mca_tb;
     while (model.errors.size() != 0) fail(model.errors.pop_front());
   end
 
+  // Record pool requests, answers and output transfers at this edge
+  function automatic void log_link(bit req_taken, bit out_taken);
+    if (pool_rsp_valid && pool_log_index.size() != 0) begin
+      pool_answer_t answer;
+      answer.index = pool_log_index.pop_front();
+      answer.request_edge = pool_log_edge.pop_front();
+      answer.answer_edge = model.edge_index;
+      answer.err = pool_rsp_err;
+      answer.bitmap = pool_rsp_bitmap;
+      answer.group = pool_rsp_group;
+      answer.ptr = pool_rsp_ptr;
+      pool_answers.push_back(answer);
+    end
+    if (req_taken) begin
+      pool_log_index.push_back(int'(pool_req_idx));
+      pool_log_edge.push_back(model.edge_index);
+    end
+    if (out_taken) begin
+      output_record_t taken;
+      taken.desc = out_desc;
+      taken.taken_edge = model.edge_index;
+      taken.bitmap = out_bitmap;
+      taken.ptr = out_ptr;
+      link_outputs.push_back(taken);
+    end
+  endfunction
+
   // Core drivers, a quarter period after the edge
   always @(posedge core_clk) begin
     #(core_skew);
@@ -568,6 +627,17 @@ module mca_tb;
 
   always @(negedge fab_rst_n) fab_reset_event = 1;
 
+  // Timing of the last core reset
+  real    core_fall_time = -1.0;
+  real    core_rise_time = -1.0;
+
+  always @(negedge core_rst_n) begin
+    core_fall_time = $realtime;
+    slot_count_at_fall = slot_count;
+  end
+
+  always @(posedge core_rst_n) core_rise_time = $realtime;
+
   always @(posedge fab_clk) begin
     fab_edges++;
     if (!fab_rst_n) begin
@@ -633,20 +703,23 @@ module mca_tb;
   endtask
 
   // The master runs as one process, so that its code exists once however many accesses the tests make.
-  // A request holds one transfer, or two whose address phases are pipelined.
-  int          request_address [2];
-  bit          request_write [2];
-  logic [31:0] request_wdata [2];
+  // A request holds one transfer, or up to BURST_LIMIT whose address phases are pipelined.
+  localparam int BURST_LIMIT = 24;
+  int          request_address [BURST_LIMIT];
+  bit          request_write [BURST_LIMIT];
+  logic [31:0] request_wdata [BURST_LIMIT];
   logic [2:0]  request_size;
   logic [1:0]  request_trans;
   bit          request_now;
   bit          request_select;
-  bit          request_pair;
+  int          request_count;
   bit          request_pending = 0;
-  logic [31:0] result_rdata [2];
-  int          result_resp [2];
-  longint      result_first_edge [2];
-  longint      result_last_edge [2];
+  logic [31:0] result_rdata [BURST_LIMIT];
+  int          result_resp [BURST_LIMIT];
+  longint      result_first_edge [BURST_LIMIT];
+  longint      result_last_edge [BURST_LIMIT];
+  real         result_start_time [BURST_LIMIT];
+  real         result_end_time [BURST_LIMIT];
 
   task automatic ahb_access(input int address, input bit write, input logic [31:0] wdata,
                             input logic [2:0] size, input logic [1:0] trans, input bit now,
@@ -659,7 +732,7 @@ module mca_tb;
     request_trans = trans;
     request_now = now;
     request_select = 1;
-    request_pair = 0;
+    request_count = 1;
     request_pending = 1;
     wait (!request_pending);
     rdata = result_rdata[0];
@@ -678,12 +751,14 @@ module mca_tb;
     int cycles;
     int count;
     bit table_cmd;
-    count = request_pair ? 2 : 1;
-    for (int i = 0; i < 2; i++) begin
+    count = request_count;
+    for (int i = 0; i < count; i++) begin
       result_rdata[i] = '0;
       result_resp[i] = ABORTED;
       result_first_edge[i] = model.edge_index;
       result_last_edge[i] = model.edge_index;
+      result_start_time[i] = $realtime;
+      result_end_time[i] = $realtime;
     end
     if (!request_now) begin
       @(posedge fab_clk);
@@ -718,6 +793,7 @@ module mca_tb;
       result_first_edge[i] = model.edge_index;
       access_start_time = $realtime;
       access_start_fab_edge = fab_edges;
+      result_start_time[i] = access_start_time;
       if (table_cmd) model.table_cmd_begin(request_wdata[i]);
       #(fab_skew);
       if (i + 1 < count) begin
@@ -753,6 +829,7 @@ module mca_tb;
       result_last_edge[i] = model.edge_index;
       access_end_time = $realtime;
       access_end_fab_edge = fab_edges;
+      result_end_time[i] = access_end_time;
       if (table_cmd && result_resp[i] != OKAY) model.table_cmd_abandon();
       if (table_cmd && result_resp[i] == OKAY && model.table_cmd_pending) begin
         fail("table command ended with no in_ready bubble");
@@ -765,14 +842,17 @@ module mca_tb;
 
   // Two transfers back to back, the second address phase in the first data phase
   task automatic ahb_pair(int address0, bit write0, logic [31:0] wdata0, int address1, bit write1, logic [31:0] wdata1);
-    request_address = '{address0, address1};
-    request_write = '{write0, write1};
-    request_wdata = '{wdata0, wdata1};
+    request_address[0] = address0;
+    request_address[1] = address1;
+    request_write[0] = write0;
+    request_write[1] = write1;
+    request_wdata[0] = wdata0;
+    request_wdata[1] = wdata1;
     request_size = WORD;
     request_trans = NONSEQ;
     request_now = 0;
     request_select = 1;
-    request_pair = 1;
+    request_count = 2;
     request_pending = 1;
     wait (!request_pending);
     for (int i = 0; i < 2; i++) begin
@@ -782,6 +862,17 @@ module mca_tb;
     end
   endtask
 
+  // Transfers from request_* back to back, each address phase in the data phase before it
+  task automatic ahb_burst(int count, bit now);
+    request_size = WORD;
+    request_trans = NONSEQ;
+    request_now = now;
+    request_select = 1;
+    request_count = count;
+    request_pending = 1;
+    wait (!request_pending);
+  endtask
+
   // A transfer with ahb_hsel low, which the slave must ignore
   task automatic ahb_deselected(int address, bit write, logic [31:0] wdata);
     request_address[0] = address;
@@ -791,7 +882,7 @@ module mca_tb;
     request_trans = NONSEQ;
     request_now = 0;
     request_select = 0;
-    request_pair = 0;
+    request_count = 1;
     request_pending = 1;
     wait (!request_pending);
     if (result_resp[0] != OKAY || result_rdata[0] !== '0) fail("transfer with ahb_hsel low was answered");
@@ -1521,6 +1612,115 @@ module mca_tb;
     wait_idle();
     if (model.stat_pruned < 250) fail($sformatf("bench: only %0d pruned packets", model.stat_pruned));
     audit(1);
+
+    note("two reads of one entry while pruned packets hold the pool port");
+    reread_under_writes();
+    audit(1);
+  endtask
+
+  // Find the next answer for an entry in the pool record, from a position
+  function automatic int next_answer(int entry, int from);
+    for (int i = from; i < pool_answers.size(); i++) if (pool_answers[i].index == entry) return i;
+    return -1;
+  endfunction
+
+  // Read one held entry twice in a row while pruned packets write the pool
+  // Each round holds a few entries, then sends pruned packets every cycle with
+  // an admitted one at stream positions 8 and 15, whose S7 cycles leave the
+  // pool port free. The two reads are accepted at a swept edge, so the first
+  // goes in a free cycle and the second waits behind writes while the freed
+  // entry is handed to a new pruned packet.
+  task automatic reread_under_writes();
+    int z;
+    int reached;
+    int entry;
+    int first;
+    int second;
+    int third;
+    int owner;
+    longint accepts_before;
+    z = model.num_dest - 1;
+    write_group(340, 64'h1 | (64'd1 << z), 16'h3400, 1);
+    write_group(341, 64'h6 | (64'd1 << z), 16'h3410, 1);
+    write_group(342, 64'h8, 16'h3420, 1);
+    for (int d = 0; d < 4; d++) grant(d, 1000);
+    wait_returns();
+    reached = 0;
+    for (int offset = 2; offset < 18; offset++) begin
+      // Hold a few entries
+      reader_hold = 1;
+      for (int i = 0; i < 6; i++) send(make_desc(340, 64, i % 8));
+      wait_out_drained();
+      entry = -1;
+      for (int e = 127; e >= 0; e--) if (model.pool_held[e]) entry = e;
+      if (entry < 0) begin
+        fail("bench: no pool entry held");
+        return;
+      end
+      link_log_on = 1;
+      pool_answers.delete();
+      link_outputs.delete();
+
+      // Send the stream and read the lowest held entry twice, offset edges after its first accept
+      accepts_before = accept_total;
+      for (int i = 0; i < 24; i++) send(make_desc((i == 8 || i == 15) ? 342 : 341, 64, i % 8));
+      while (accept_total == accepts_before) tick(1);
+      tick(offset);
+      read_entry(entry);
+      read_entry(entry);
+      wait_out_drained();
+
+      // Drop the held packet's own read of the entry, which the two reads replace
+      foreach (reader_queue[i]) begin
+        if (reader_queue[i] == entry) begin
+          reader_queue.delete(i);
+          reader_time.delete(i);
+          break;
+        end
+      end
+      reader_hold = 0;
+      wait_idle();
+      link_log_on = 0;
+
+      // Check the two reads and the read of the packet that took the entry after the first
+      first = next_answer(entry, 0);
+      second = (first < 0) ? -1 : next_answer(entry, first + 1);
+      if (second < 0) begin
+        fail($sformatf("bench: offset %0d, no two answers for entry %0d", offset, entry));
+        continue;
+      end
+      if (pool_answers[first].err || pool_answers[first].group !== 11'd340 || pool_answers[first].ptr !== 16'h3400)
+        fail($sformatf("first read of entry %0d: err %0d group %0d ptr %h, expected the held packet's data",
+                       entry, pool_answers[first].err, pool_answers[first].group, pool_answers[first].ptr));
+      if (!pool_answers[second].err || pool_answers[second].bitmap !== '0 || pool_answers[second].group !== '0 || pool_answers[second].ptr !== '0)
+        fail($sformatf("second read of entry %0d in a row, answered at edge %0d: err %0d bitmap %h group %0d ptr %h, expected an error with zero data",
+                       entry, pool_answers[second].answer_edge, pool_answers[second].err, pool_answers[second].bitmap,
+                       pool_answers[second].group, pool_answers[second].ptr));
+      owner = -1;
+      foreach (link_outputs[i]) begin
+        if (owner < 0 && link_outputs[i].desc[11] && int'(link_outputs[i].desc[6:0]) == entry
+            && link_outputs[i].taken_edge > pool_answers[first].request_edge) owner = i;
+      end
+      if (owner < 0) begin
+        note($sformatf("offset %0d: entry %0d not taken again", offset, entry));
+        continue;
+      end
+      if (link_outputs[owner].taken_edge <= pool_answers[second].answer_edge) reached++;
+      third = next_answer(entry, second + 1);
+      if (third < 0) begin
+        fail($sformatf("bench: offset %0d, the packet that took entry %0d was never read", offset, entry));
+        continue;
+      end
+      if (pool_answers[third].err || pool_answers[third].bitmap !== link_outputs[owner].bitmap
+          || pool_answers[third].group !== 11'd341 || pool_answers[third].ptr !== link_outputs[owner].ptr)
+        fail($sformatf("read of entry %0d for the packet that took it at edge %0d: err %0d bitmap %h group %0d ptr %h, expected bitmap %h group 341 ptr %h",
+                       entry, link_outputs[owner].taken_edge, pool_answers[third].err, pool_answers[third].bitmap,
+                       pool_answers[third].group, pool_answers[third].ptr, link_outputs[owner].bitmap, link_outputs[owner].ptr));
+      note($sformatf("offset %0d: entry %0d read at edges %0d and %0d, taken again at %0d, second answer err %0d",
+                     offset, entry, pool_answers[first].request_edge, pool_answers[second].request_edge,
+                     link_outputs[owner].taken_edge, pool_answers[second].err));
+    end
+    if (reached < 6) fail($sformatf("bench: the entry was taken again before the second answer in only %0d rounds", reached));
   endtask
 
   // Every packet pruned with a slow replication engine
@@ -2592,6 +2792,462 @@ module mca_tb;
     audit(0);
   endtask
 
+  // Core reset against AHB accesses
+  typedef struct {
+    int          address;
+    bit          write;
+    logic [31:0] wdata;
+    int          resp;
+    logic [31:0] rdata;
+    real         start_time;
+    real         end_time;
+    longint      first_edge;
+    longint      last_edge;
+  } access_record_t;
+
+  access_record_t case_records [$];
+  int follow_count = 0;
+
+  // Keep a time 10 ps or more from every clock edge, so that no result hangs on two events at one instant
+  function automatic bit near_edge(real t, real origin, real step);
+    real phase;
+    phase = t - origin - step * $floor((t - origin) / step);
+    return phase < 0.010 || phase > step - 0.010;
+  endfunction
+
+  function automatic real clear_of_edges(real t);
+    while (near_edge(t, 0.0, period_ns / 2.0) || near_edge(t, FAB_PHASE, fab_half_ns)) t += 0.013;
+    return t;
+  endfunction
+
+  function automatic real spread_of(int i);
+    return real'(i) * 0.618034 - $floor(real'(i) * 0.618034);
+  endfunction
+
+  // Pulse core_rst_n alone
+  task automatic core_reset_pulse(real fall_at, real width);
+    real rise_at;
+    fall_at = clear_of_edges(fall_at);
+    rise_at = clear_of_edges(fall_at + width);
+    if (fall_at < $realtime) begin
+      fail("bench: core reset pulse placed in the past");
+      fall_at = $realtime;
+    end
+    #(fall_at - $realtime);
+    core_rst_n = 1'b0;
+    #(rise_at - fall_at);
+    core_rst_n = 1'b1;
+  endtask
+
+  // The fabric domain sees the release at most 6 fabric cycles after the rise,
+  // so an address phase sampled later than that is served
+  function automatic bit release_seen(real start_time);
+    return core_rise_time > core_fall_time && start_time > core_rise_time + 12.0 * fab_half_ns;
+  endfunction
+
+  function automatic string access_name(access_record_t record);
+    return $sformatf("%s of 0x%04h at %0.3f ns from the reset fall", record.write ? "write" : "read",
+                     record.address, record.start_time - core_fall_time);
+  endfunction
+
+  // Judge an access that started after the last core reset fell, and keep the model in step
+  // It may end OKAY only once the core is out of reset, and must once the
+  // release is seen. An OKAY write takes effect and an OKAY read is checked.
+  function automatic void judge_after_fall(access_record_t record);
+    if (record.start_time < core_fall_time) begin
+      fail($sformatf("bench: %s started before the reset", access_name(record)));
+      return;
+    end
+    if (record.resp == OKAY && record.start_time <= core_rise_time)
+      fail($sformatf("%s, started while core_rst_n was low, ended OKAY", access_name(record)));
+    else if (record.resp != OKAY && release_seen(record.start_time))
+      fail($sformatf("%s, %0.3f ns after the reset rose, ended with response %0d",
+                     access_name(record), record.start_time - core_rise_time, record.resp));
+    else if (record.resp == OKAY && record.write) model.reg_write(record.address, record.wdata);
+    else if (record.resp == OKAY) model.reg_read_check(record.address, record.rdata, record.first_edge, record.last_edge);
+  endfunction
+
+  // Judge the access that the reset pulse was placed against; return whether it was served after the reset
+  function automatic bit judge_met(access_record_t record);
+    if (record.start_time >= core_fall_time) begin
+      judge_after_fall(record);
+      return record.resp == OKAY && record.start_time > core_rise_time;
+    end
+    if (record.resp == OKAY && record.end_time > core_fall_time + 8.0 * fab_half_ns)
+      fail($sformatf("%s ended OKAY %0.3f ns after the reset fell, later than the fabric domain must see it",
+                     access_name(record), record.end_time - core_fall_time));
+    if (record.resp == OKAY && !record.write && record.address == 'h00 && record.rdata !== {16'h4D43, 8'(model.num_dest), 8'h01})
+      fail($sformatf("%s gave 0x%08h", access_name(record), record.rdata));
+    return 0;
+  endfunction
+
+  // Single accesses from the end of the last one until one is served after the release is seen
+  task automatic follow_reset();
+    access_record_t record;
+    bit served;
+    served = 0;
+    for (int n = 0; n < 60 && !(served && n >= 4); n++) begin
+      follow_count++;
+      record.write = follow_count % 3 == 0;
+      case (follow_count % 6)
+        0: record.address = 'h104 + 16 * 9;
+        1: record.address = 'h00;
+        2: record.address = 'h104 + 16 * 9;
+        3: record.address = 'h108 + 16 * 9;
+        4: record.address = 'h04;
+        default: record.address = 'h108 + 16 * 9;
+      endcase
+      record.wdata = record.write ? 32'(follow_count * 37 + 1) & 32'h3FFF : '0;
+      if (record.address == 'h108 + 16 * 9) record.wdata &= 32'h7F;
+      ahb_access(record.address, record.write, record.wdata, WORD, NONSEQ, 0, record.rdata, record.resp,
+                 record.first_edge, record.last_edge);
+      record.start_time = access_start_time;
+      record.end_time = access_end_time;
+      case_records.push_back(record);
+      if (record.resp == OKAY && release_seen(record.start_time)) served = 1;
+    end
+  endtask
+
+  // Run request_* as one burst with a core reset placed against its first address phase
+  // The reset falls offset ns from the fabric edge that samples the first
+  // address phase and stays low for width. Single accesses follow on request.
+  task automatic burst_under_reset(int count, real offset, real width, bit follow);
+    real sample_time;
+    case_records.delete();
+    fab_tick(1);
+    sample_time = $realtime - fab_skew + 8.0 * fab_half_ns;
+    fork
+      begin
+        fab_tick(3);
+        ahb_burst(count, 1);
+        for (int i = 0; i < count; i++) begin
+          access_record_t record;
+          record.address = request_address[i];
+          record.write = request_write[i];
+          record.wdata = request_wdata[i];
+          record.resp = result_resp[i];
+          record.rdata = result_rdata[i];
+          record.start_time = result_start_time[i];
+          record.end_time = result_end_time[i];
+          record.first_edge = result_first_edge[i];
+          record.last_edge = result_last_edge[i];
+          case_records.push_back(record);
+        end
+        if (follow) follow_reset();
+      end
+      core_reset_pulse(sample_time + offset, width);
+    join
+    if (case_records[0].start_time < sample_time - 0.001 || case_records[0].start_time > sample_time + 0.001)
+      fail($sformatf("bench: first address phase sampled at %0.3f ns, placed at %0.3f ns", case_records[0].start_time, sample_time));
+  endtask
+
+  // Read one register that must be served, without the model
+  task automatic read_served(int address, output logic [31:0] data);
+    int resp;
+    longint first_edge;
+    longint last_edge;
+    ahb_access(address, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
+    if (resp != OKAY) fail($sformatf("read of 0x%04h %0.3f ns after the reset rose ended with response %0d",
+                                     address, access_start_time - core_rise_time, resp));
+  endtask
+
+  // Read a group into the staging registers and back, without the model
+  task automatic read_back_group(int g, output logic [31:0] low, output logic [31:0] high, output logic [31:0] fields);
+    logic [31:0] data;
+    int resp;
+    longint first_edge;
+    longint last_edge;
+    ahb_access('h8C, 1, 32'(g), WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
+    if (resp != OKAY) fail($sformatf("TBL_CMD read of group %0d after the reset ended with response %0d", g, resp));
+    read_served('h80, low);
+    read_served('h84, high);
+    read_served('h88, fields);
+  endtask
+
+  localparam int SWEEP_REGISTER = 0;
+  localparam int SWEEP_TABLE_WRITE = 1;
+  localparam int SWEEP_TABLE_READ = 2;
+
+  // One access of a sweep against one core reset
+  task automatic reset_case(int kind, int i, real offset, real width, ref logic [63:0] old_bitmap, ref logic [31:0] old_fields);
+    logic [63:0] new_bitmap;
+    logic [31:0] new_fields;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] fields;
+    logic [31:0] want;
+    logic [31:0] data;
+    int g;
+    int want_slots;
+    bit served;
+    string setting;
+    setting = $sformatf("reset %0.3f ns from the address phase, low %0.3f ns", offset, width);
+
+    // Stage the new entry, or pick the register
+    g = 1700 + kind;
+    request_write[0] = 1;
+    if (kind == SWEEP_REGISTER) begin
+      request_address[0] = (i % 2 == 0) ? 'h100 + 16 * 9 : 'h0C;
+      request_wdata[0] = (i % 2 == 0) ? 32'h0AED : 32'h2;
+    end else if (kind == SWEEP_TABLE_WRITE) begin
+      new_bitmap = {rand32(), rand32()};
+      new_fields = {12'd0, 4'(urange(1, 15)), 16'(rand32())};
+      reg_write('h80, new_bitmap[31:0]);
+      reg_write('h84, new_bitmap[63:32]);
+      reg_write('h88, new_fields);
+      request_address[0] = 'h8C;
+      request_wdata[0] = 32'h8000_0000 | 32'(g);
+    end else begin
+      request_address[0] = 'h8C;
+      request_wdata[0] = 32'(g);
+    end
+
+    burst_under_reset(1, offset, width, 1);
+    served = judge_met(case_records[0]);
+    for (int n = 1; n < case_records.size(); n++) judge_after_fall(case_records[n]);
+    want_slots = 0;
+
+    // Check what the access left
+    if (kind == SWEEP_REGISTER) begin
+      want = served ? case_records[0].wdata : '0;
+      read_served(case_records[0].address, data);
+      if (data !== want)
+        fail($sformatf("0x%04h read 0x%08h after a write of 0x%08h that ended %s, %s; expected 0x%08h",
+                       case_records[0].address, data, case_records[0].wdata, (case_records[0].resp == OKAY) ? "OKAY" : "ERROR", setting, want));
+    end else if (kind == SWEEP_TABLE_WRITE) begin
+      read_back_group(g, low, high, fields);
+      want_slots = 1 + int'(served);
+      if (served && ({high, low} !== '0 || fields !== '0))
+        fail($sformatf("group %0d read back %h %08h after a TBL_CMD write served after the reset, expected the cleared staging registers",
+                       g, {high, low}, fields));
+      else if (!served && !({high, low} === old_bitmap && fields === old_fields) && !({high, low} === new_bitmap && fields === new_fields))
+        fail($sformatf("group %0d read back bitmap %h fields %08h after a TBL_CMD write that ended %s, %s; expected the old entry %h %08h or the new one %h %08h",
+                       g, {high, low}, fields, (case_records[0].resp == OKAY) ? "OKAY" : "ERROR", setting,
+                       old_bitmap, old_fields, new_bitmap, new_fields));
+      model.table_adopt(g, low, high, fields);
+      old_bitmap = {high, low};
+      old_fields = fields;
+
+      // Rewrite a group left empty, so that the next case can tell its old entry from zeros
+      if (old_bitmap == '0 || old_fields == '0) begin
+        old_bitmap = {rand32(), rand32()};
+        old_fields = {12'd0, 4'(urange(1, 15)), 16'(rand32())};
+        write_group(g, old_bitmap, old_fields[15:0], int'(old_fields[19:16]));
+      end
+    end else begin
+      want_slots = int'(served);
+      read_served('h80, low);
+      read_served('h84, high);
+      read_served('h88, fields);
+      if (served ? ({high, low} !== old_bitmap || fields !== old_fields) : ({high, low} !== '0 || fields !== '0))
+        fail($sformatf("staging registers %h %08h after a TBL_CMD read of group %0d that ended %s, %s; expected %h %08h",
+                       {high, low}, fields, g, (case_records[0].resp == OKAY) ? "OKAY" : "ERROR", setting,
+                       served ? old_bitmap : '0, served ? old_fields : '0));
+    end
+
+    // Count the table slots after the reset
+    if (slot_count - slot_count_at_fall != longint'(want_slots))
+      fail($sformatf("in_ready fell for %0d cycles after the core reset, for %0d table accesses served (%s)",
+                     slot_count - slot_count_at_fall, want_slots, setting));
+  endtask
+
+  // Sweep a core reset across one kind of access
+  // The reset falls from 4 ns before the address phase to 3 ns after it, so
+  // the access always meets it. The low time is spread over its range.
+  task automatic reset_sweep(int kind, bit long_reset, int points);
+    logic [63:0] bitmap;
+    logic [31:0] fields;
+    int errors_before;
+    int served;
+    bitmap = {rand32(), rand32()};
+    fields = {12'd0, 4'(urange(1, 15)), 16'(rand32())};
+    if (kind != SWEEP_REGISTER) write_group(1700 + kind, bitmap, fields[15:0], int'(fields[19:16]));
+    errors_before = error_count;
+    served = 0;
+    for (int i = 0; i < points; i++) begin
+      real offset;
+      real width;
+      offset = -4.0 + 7.0 * real'(i) / real'(points);
+      width = long_reset ? 1.0 + 6.0 * spread_of(i) : 0.03 + 0.97 * spread_of(i);
+      reset_case(kind, i, offset, width, bitmap, fields);
+      if (case_records[0].resp == OKAY) served++;
+      note($sformatf("reset %0.3f ns from the address phase, low %0.3f ns: %s", offset, width,
+                     (case_records[0].resp == OKAY) ? "ended OKAY" : "ended with an error response"));
+    end
+    note($sformatf("%0d accesses, %0d ended OKAY, %0d errors", points, served, error_count - errors_before));
+  endtask
+
+  // Core reset swept across a register write, a TBL_CMD write and a TBL_CMD read
+  task automatic reset_sweeps(bit long_reset, int points);
+    string length;
+    length = long_reset ? "low for 1 to 7 ns" : "pulse of 30 ps to 1 ns";
+    note($sformatf("register writes against a core reset %s", length));
+    reset_sweep(SWEEP_REGISTER, long_reset, points);
+    note($sformatf("TBL_CMD writes against a core reset %s", length));
+    reset_sweep(SWEEP_TABLE_WRITE, long_reset, points);
+    note($sformatf("TBL_CMD reads against a core reset %s", length));
+    reset_sweep(SWEEP_TABLE_READ, long_reset, points);
+    fab_tick(8);
+    reg_write('h0C, 0);
+    audit(0);
+  endtask
+
+  // Table group writes pipelined behind an access that meets a core reset
+  // Each round runs one burst: a read of ID or a write of PROF_LIMIT[9], up to
+  // eight reads, the four writes of each of two groups, and two reads. The
+  // reset lands on the first transfers and the burst runs on through it.
+  task automatic table_burst_rounds(int rounds);
+    int groups [2];
+    logic [63:0] old_bitmap [2];
+    logic [31:0] old_fields [2];
+    logic [63:0] new_bitmap [2];
+    logic [31:0] new_fields [2];
+    logic [63:0] want_bitmap [2];
+    logic [31:0] want_fields [2];
+    bit          all_okay [2];
+    int          count;
+    int          gap;
+    int          okay_commands;
+    int          slots;
+    int          outputs;
+    int          cut;
+    logic [31:0] staged [3];
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] fields;
+    logic [31:0] data;
+    bit          served;
+    real         offset;
+    real         width;
+    string       setting;
+    groups = '{1600, 1601};
+    for (int j = 0; j < 2; j++) begin
+      old_bitmap[j] = random_bitmap(0, model.num_dest - 1, 3);
+      old_fields[j] = {12'd0, 4'd1, 16'(rand32())};
+      write_group(groups[j], old_bitmap[j], old_fields[j][15:0], 1);
+    end
+    cut = 0;
+    for (int r = 0; r < rounds; r++) begin
+      gap = r % 9;
+      offset = -3.0 + 6.0 * real'(r) / real'(rounds);
+      width = (r % 2 == 0) ? 0.03 + 0.97 * spread_of(r) : 1.0 + 6.0 * spread_of(r);
+      setting = $sformatf("round %0d, %0d reads before the groups, reset %0.3f ns from the first address phase, low %0.3f ns",
+                          r, gap, offset, width);
+      note(setting);
+
+      // Build the burst
+      count = 0;
+      request_address[count] = (r % 3 == 1) ? 'h104 + 16 * 9 : 'h00;
+      request_write[count] = r % 3 == 1;
+      request_wdata[count] = (r % 3 == 1) ? 32'h02A5 : '0;
+      count++;
+      for (int n = 0; n < gap; n++) begin
+        request_address[count] = (n % 2 == 0) ? 'h04 : 'h00;
+        request_write[count] = 0;
+        request_wdata[count] = '0;
+        count++;
+      end
+      for (int j = 0; j < 2; j++) begin
+        new_bitmap[j] = random_bitmap(0, model.num_dest - 1, urange(2, 6));
+        new_bitmap[j][urange(0, 31)] = 1'b1;
+        new_bitmap[j][urange(32, model.num_dest - 1)] = 1'b1;
+        new_fields[j] = {12'd0, 4'd1, 16'(rand32())};
+        request_address[count] = 'h80;
+        request_wdata[count] = new_bitmap[j][31:0];
+        request_address[count + 1] = 'h84;
+        request_wdata[count + 1] = new_bitmap[j][63:32];
+        request_address[count + 2] = 'h88;
+        request_wdata[count + 2] = new_fields[j];
+        request_address[count + 3] = 'h8C;
+        request_wdata[count + 3] = 32'h8000_0000 | 32'(groups[j]);
+        for (int n = 0; n < 4; n++) request_write[count + n] = 1;
+        count += 4;
+      end
+      request_address[count] = 'h00;
+      request_address[count + 1] = 'h04;
+      request_write[count] = 0;
+      request_write[count + 1] = 0;
+      request_wdata[count] = '0;
+      request_wdata[count + 1] = '0;
+      count += 2;
+      burst_under_reset(count, offset, width, 0);
+
+      // Judge each transfer, and follow the staging registers from their reset value
+      served = judge_met(case_records[0]);
+      for (int n = 1; n < count; n++) judge_after_fall(case_records[n]);
+      staged = '{0, 0, 0};
+      all_okay = '{1, 1};
+      okay_commands = 0;
+      for (int n = 1, j = 0; n < count; n++) begin
+        access_record_t record;
+        bit okay;
+        record = case_records[n];
+        okay = record.resp == OKAY && record.start_time > core_rise_time;
+        if (!record.write || record.address < 'h80 || record.address > 'h8C) continue;
+        all_okay[j] &= okay;
+        if (record.address != 'h8C) begin
+          if (okay) staged[(record.address - 'h80) / 4] = record.wdata & ((record.address == 'h88) ? 32'hF_FFFF : '1);
+          continue;
+        end
+        if (okay) begin
+          want_bitmap[j] = {staged[1], staged[0]};
+          want_fields[j] = staged[2];
+          okay_commands++;
+        end else begin
+          want_bitmap[j] = old_bitmap[j];
+          want_fields[j] = old_fields[j];
+        end
+        j++;
+      end
+      if (case_records[0].write) begin
+        read_served(case_records[0].address, data);
+        if (data !== (served ? case_records[0].wdata : '0))
+          fail($sformatf("PROF_LIMIT[9] read 0x%08h after a write that met the reset (%s)", data, setting));
+      end
+      while (!release_seen($realtime)) fab_tick(1);
+      slots = int'(slot_count - slot_count_at_fall);
+      if (slots != okay_commands)
+        fail($sformatf("in_ready fell for %0d cycles after the reset for %0d TBL_CMD writes that ended OKAY (%s)", slots, okay_commands, setting));
+
+      // Read both groups back, then send packets to them
+      for (int j = 0; j < 2; j++) begin
+        read_back_group(groups[j], low, high, fields);
+        if ({high, low} !== want_bitmap[j] || fields !== want_fields[j])
+          fail($sformatf("group %0d read back %h %08h, expected %h %08h, %s (%s)", groups[j], {high, low}, fields,
+                         want_bitmap[j], want_fields[j],
+                         all_okay[j] ? "all four writes served after the release" : "some writes ended with ERROR", setting));
+        model.table_adopt(groups[j], low, high, fields);
+        old_bitmap[j] = {high, low};
+        old_fields[j] = fields;
+        if (!all_okay[j]) cut++;
+      end
+      slots = int'(slot_count - slot_count_at_fall);
+      if (slots != okay_commands + 2)
+        fail($sformatf("in_ready fell for %0d cycles after the reset for %0d table accesses served (%s)", slots, okay_commands + 2, setting));
+      write_profile(1, 0, 16383, 1);
+      for (int d = 0; d < model.num_dest; d++) grant(d, 8);
+      wait_returns();
+      link_log_on = 1;
+      link_outputs.delete();
+      for (int j = 0; j < 2; j++) for (int n = 0; n < 2; n++) send(make_desc(groups[j], 64, n + 2 * j));
+      wait_idle();
+      link_log_on = 0;
+      for (int j = 0; j < 2; j++) begin
+        outputs = 0;
+        foreach (link_outputs[n]) begin
+          if (link_outputs[n].desc[11] || int'(link_outputs[n].desc[10:0]) != groups[j]) continue;
+          outputs++;
+          if (link_outputs[n].bitmap !== want_bitmap[j])
+            fail($sformatf("packet of group %0d left with bitmap %h, expected %h (%s)", groups[j], link_outputs[n].bitmap, want_bitmap[j], setting));
+        end
+        if (outputs != ((want_bitmap[j] != '0) ? 2 : 0))
+          fail($sformatf("%0d packets of group %0d left, expected %0d (%s)", outputs, groups[j], (want_bitmap[j] != '0) ? 2 : 0, setting));
+      end
+    end
+    note($sformatf("%0d of %0d groups had a write that ended with ERROR", cut, 2 * rounds));
+    audit(0);
+  endtask
+
   // Core reset alone in mid-traffic, the link partners reset with it
   task automatic test_core_reset();
     logic [31:0] data;
@@ -2680,6 +3336,10 @@ module mca_tb;
     tick(500);
     stop_traffic();
     audit(1);
+
+    reset_sweeps(1, 30);
+    note("table group writes pipelined behind an access that meets a core reset");
+    table_burst_rounds(18);
   endtask
 
   // Short core reset pulses during and just before AHB accesses
@@ -2749,6 +3409,8 @@ module mca_tb;
     for (int i = 0; i < 8; i++) send(make_desc(900, 64, i));
     wait_idle();
     audit(0);
+
+    reset_sweeps(0, 36);
   endtask
 
   // Fabric reset alone during accesses, traffic running
