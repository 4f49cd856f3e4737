// mca reference model
package mca_model_pkg;

  localparam int HISTORY = 1024;
  localparam int RING = 16;

  typedef struct packed {
    logic [63:0] desc;
    logic [63:0] bitmap;
    logic [15:0] ptr;
    logic        pruned;
    logic [3:0]  pool_bitmap_flips;
    logic [3:0]  pool_field_flips;
    logic [63:0] accept_edge;
  } expected_out_t;

  typedef struct packed {
    logic [6:0]  index;
    logic        error;
    logic [63:0] bitmap;
    logic [10:0] group;
    logic [15:0] ptr;
    logic [3:0]  corrected;
    logic [63:0] accept_edge;
  } expected_rsp_t;

  function automatic int cost_of(logic [63:0] desc);
    int length;
    int k;
    length = int'(desc[28:15]);
    k = (length + 63) / 64;
    return (k < 1) ? 1 : k;
  endfunction

  function automatic int ring_slot(longint edge_number);
    return int'(edge_number & longint'(RING - 1));
  endfunction

  function automatic int history_slot(longint edge_number);
    return int'(edge_number & longint'(HISTORY - 1));
  endfunction

  class mca_model;

    int num_dest;
    longint edge_index;
    string errors [$];

    // group table, kept through every reset
    logic [63:0] table_bitmap [2048];
    logic [15:0] table_ptr [2048];
    logic [3:0]  table_profile [2048];
    int          table_bitmap_flips [2048];
    int          table_field_flips [2048];
    bit          table_written [2048];

    // profiles
    int prof_floor [16];
    int prof_limit [16];
    int prof_min [16];

    // configuration and table staging registers
    logic [31:0] inj_ctrl;
    logic [31:0] inj_check;
    logic [31:0] inj_data;
    logic [31:0] tbl_lo;
    logic [31:0] tbl_hi;
    logic [31:0] tbl_fields;
    logic [31:0] tbl_lo_mask;
    logic [31:0] tbl_hi_mask;
    logic [31:0] tbl_fields_mask;
    bit          table_cmd_pending;
    logic [31:0] table_cmd;

    // counters
    int          credit [64];
    int          depth [64];
    logic [63:0] deq_error;
    int unsigned drop_count [16];
    int unsigned corr_count;

    // per-edge record of the last RING edges
    bit          acc_valid [RING];
    logic [63:0] acc_desc [RING];
    int          acc_cost [RING];
    logic [63:0] acc_bitmap [RING];
    logic [15:0] acc_ptr [RING];
    int          acc_profile [RING];
    bit          acc_table_error [RING];
    bit          adm_valid [RING];
    logic [63:0] adm_set [RING];
    bit          crd_valid [RING];
    int          crd_dest [RING];
    int          crd_amount [RING];
    bit          deq_valid [RING];
    int          deq_dest [RING];
    int          deq_amount [RING];

    // counter values after each of the last HISTORY edges
    int          snap_credit [HISTORY][64];
    int          snap_depth [HISTORY][64];
    logic [63:0] snap_deq_error [HISTORY];
    int unsigned snap_drop [HISTORY][16];
    int unsigned snap_corr [HISTORY];
    int          snap_free_low [HISTORY];
    int          snap_free_high [HISTORY];
    longint      reset_edge;
    longint      corr_clear_edge;
    longint      drop_clear_edge [16];

    // descriptor link
    expected_out_t out_queue [$];
    longint last_out_edge;
    int max_latency;
    int latency_samples;

    // pool
    bit          pool_held [128];
    bit          pool_requested [128];
    longint      pool_release_edge [128];
    logic [63:0] pool_bitmap [128];
    logic [10:0] pool_group [128];
    logic [15:0] pool_ptr [128];
    int          pool_bitmap_flips [128];
    int          pool_field_flips [128];
    expected_rsp_t rsp_queue [$];

    // statistics since the last clear
    int stat_accepted;
    int stat_admitted;
    int stat_pruned;
    int stat_dropped;
    int stat_responses;

    function new();
      num_dest = 64;
      edge_index = 0;
      max_latency = 0;
      latency_samples = 0;
      for (int g = 0; g < 2048; g++) begin
        table_bitmap[g] = '0;
        table_ptr[g] = '0;
        table_profile[g] = '0;
        table_bitmap_flips[g] = 0;
        table_field_flips[g] = 0;
        table_written[g] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int d = 0; d < 64; d++) begin
          snap_credit[h][d] = 0;
          snap_depth[h][d] = 0;
        end
        for (int i = 0; i < 16; i++) snap_drop[h][i] = 0;
        snap_deq_error[h] = '0;
        snap_corr[h] = 0;
        snap_free_low[h] = 128;
        snap_free_high[h] = 128;
      end
      reset();
      clear_stats();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void clear_stats();
      stat_accepted = 0;
      stat_admitted = 0;
      stat_pruned = 0;
      stat_dropped = 0;
      stat_responses = 0;
    endfunction

    // Clear the whole core domain; the table survives
    function void reset();
      for (int p = 0; p < 16; p++) begin
        prof_floor[p] = 0;
        prof_limit[p] = 0;
        prof_min[p] = 0;
      end
      inj_ctrl = '0;
      inj_check = '0;
      inj_data = '0;
      tbl_lo = '0;
      tbl_hi = '0;
      tbl_fields = '0;
      tbl_lo_mask = '1;
      tbl_hi_mask = '1;
      tbl_fields_mask = '1;
      table_cmd_pending = 0;
      for (int d = 0; d < 64; d++) begin
        credit[d] = 0;
        depth[d] = 0;
      end
      deq_error = '0;
      for (int i = 0; i < 16; i++) drop_count[i] = 0;
      corr_count = 0;
      for (int s = 0; s < RING; s++) begin
        acc_valid[s] = 0;
        adm_valid[s] = 0;
        crd_valid[s] = 0;
        deq_valid[s] = 0;
      end
      out_queue.delete();
      rsp_queue.delete();
      last_out_edge = -1000;
      for (int e = 0; e < 128; e++) begin
        pool_held[e] = 0;
        pool_requested[e] = 0;
        pool_release_edge[e] = -1000;
      end
      reset_edge = edge_index;
      corr_clear_edge = edge_index;
      for (int i = 0; i < 16; i++) drop_clear_edge[i] = edge_index;
    endfunction

    // Bitmap codeword flips and field codeword flips of a write under injection
    function automatic int bitmap_flips_now();
      return int'(inj_data[6]) + $countones(inj_check[7:0]);
    endfunction

    function automatic int table_field_flips_now();
      return int'(inj_data[13]) + $countones(inj_check[13:8]);
    endfunction

    function automatic int pool_field_flips_now();
      return int'(inj_data[13]) + $countones(inj_check[14:8]);
    endfunction

    // Table content as a lookup sees it
    function automatic bit table_error_of(int g);
      logic [63:0] high_bits;
      high_bits = (num_dest >= 64) ? 64'd0 : (table_bitmap[g] >> num_dest);
      return (table_bitmap_flips[g] >= 2) || (table_field_flips[g] >= 2) || (high_bits != 0);
    endfunction

    // One count per lookup or read, however many of its words were corrected
    function automatic int table_corrections(int g);
      return int'(table_bitmap_flips[g] == 1 || table_field_flips[g] == 1);
    endfunction

    // Table command, carried out in the slot that the block takes for it
    function void table_cmd_begin(logic [31:0] command);
      if (table_cmd_pending) error("model: table command while another is pending");
      table_cmd_pending = 1;
      table_cmd = command;
    endfunction

    function void table_slot();
      int g;
      if (!table_cmd_pending) return;
      table_cmd_pending = 0;
      g = int'(table_cmd[10:0]);
      if (table_cmd[31]) begin
        table_bitmap[g] = {tbl_hi, tbl_lo};
        table_ptr[g] = tbl_fields[15:0];
        table_profile[g] = tbl_fields[19:16];
        table_written[g] = 1;
        if (inj_ctrl[0]) begin
          table_bitmap_flips[g] = bitmap_flips_now();
          table_field_flips[g] = table_field_flips_now();
        end else begin
          table_bitmap_flips[g] = 0;
          table_field_flips[g] = 0;
        end
      end else begin
        if (!table_written[g]) error($sformatf("bench: table read of unwritten group %0d", g));
        corr_count += table_corrections(g);

        // A word corrected beside an uncorrectable one still sets bit 24
        if (table_bitmap_flips[g] >= 2 || table_field_flips[g] >= 2) begin
          tbl_lo_mask = '0;
          tbl_hi_mask = '0;
          tbl_fields_mask = 32'hFF00_0000;
          tbl_fields = {6'd0, 1'b1, table_corrections(g) != 0, 24'd0};
        end else begin
          tbl_lo = table_bitmap[g][31:0];
          tbl_hi = table_bitmap[g][63:32];
          tbl_fields = {6'd0, 1'b0, table_corrections(g) != 0, 4'd0, table_profile[g], table_ptr[g]};
          tbl_lo_mask = '1;
          tbl_hi_mask = '1;
          tbl_fields_mask = '1;
        end
      end
    endfunction

    function void table_cmd_abandon();
      table_cmd_pending = 0;
    endfunction

    // Core edge: record transfers, update counters, decide the packet accepted 5 edges ago
    function void core_edge(bit accept, logic [63:0] desc,
                            bit crd_take, int crd_to, int crd_units,
                            bit deq_take, int deq_to, int deq_units);
      int s;
      edge_index++;
      s = ring_slot(edge_index);
      acc_valid[s] = 0;
      adm_valid[s] = 0;
      crd_valid[s] = 0;
      deq_valid[s] = 0;

      if (crd_take && crd_to < num_dest) begin
        crd_valid[s] = 1;
        crd_dest[s] = crd_to;
        crd_amount[s] = crd_units;
      end
      if (deq_take && deq_to < num_dest) begin
        deq_valid[s] = 1;
        deq_dest[s] = deq_to;
        deq_amount[s] = deq_units;
      end
      if (accept) lookup(s, desc);

      apply_counters();
      decide();
      snapshot();
    endfunction

    function void lookup(int s, logic [63:0] desc);
      int g;
      g = int'(desc[10:0]);
      if (!table_written[g]) error($sformatf("bench: traffic to unwritten group %0d", g));
      acc_valid[s] = 1;
      acc_desc[s] = desc;
      acc_cost[s] = cost_of(desc);
      acc_bitmap[s] = table_bitmap[g];
      acc_ptr[s] = table_ptr[g];
      acc_profile[s] = int'(table_profile[g]);
      acc_table_error[s] = table_error_of(g);
      corr_count += table_corrections(g);
      stat_accepted++;
    endfunction

    function automatic int charge_of(int s, int d);
      if (acc_valid[s] && adm_valid[s] && adm_set[s][d]) return acc_cost[s];
      return 0;
    endfunction

    function automatic int return_of(int s, int d);
      if (crd_valid[s] && crd_dest[s] == d) return crd_amount[s];
      return 0;
    endfunction

    function automatic int dequeue_of(int s, int d);
      if (deq_valid[s] && deq_dest[s] == d) return deq_amount[s];
      return 0;
    endfunction

    // Counters at this edge: updates sampled 2 edges ago, charge of the packet accepted 8 ago
    function void apply_counters();
      int s2;
      int s8;
      int sum;
      s2 = ring_slot(edge_index - 2);
      s8 = ring_slot(edge_index - 8);
      for (int d = 0; d < num_dest; d++) begin
        int r;
        int q;
        int c;
        r = return_of(s2, d);
        q = dequeue_of(s2, d);
        c = charge_of(s8, d);
        if (deq_valid[s2] && deq_dest[s2] == d && q > depth[d]) deq_error[d] = 1'b1;
        sum = credit[d] + r;
        if (sum > 65535) sum = 65535;
        sum = sum - c;
        if (sum < 0) error($sformatf("model: credit of destination %0d below zero", d));
        credit[d] = sum;
        sum = depth[d] - q;
        if (sum < 0) sum = 0;
        sum = sum + c;
        if (sum > 16383) error($sformatf("model: depth of destination %0d above 16383", d));
        depth[d] = sum;
      end
    endfunction

    function void decide();
      int s;
      int s1;
      int s2;
      int s6;
      int k;
      int p;
      int tc;
      int n;
      int need;
      logic [63:0] b;
      logic [63:0] c;
      expected_out_t rec;
      s = ring_slot(edge_index - 5);
      if (!acc_valid[s]) return;
      s1 = ring_slot(edge_index - 6);
      s2 = ring_slot(edge_index - 7);
      s6 = ring_slot(edge_index - 1);
      k = acc_cost[s];
      p = acc_profile[s];
      tc = int'(acc_desc[s][14:12]);
      b = acc_bitmap[s];

      if (acc_table_error[s]) begin
        drop_count[8 + tc]++;
        stat_dropped++;
        return;
      end

      c = '0;
      for (int d = 0; d < num_dest; d++) begin
        if (b[d]) begin
          int cr;
          int dp;
          cr = credit[d] + return_of(s6, d);
          if (cr > 65535) cr = 65535;
          dp = depth[d] - dequeue_of(s6, d);
          if (dp < 0) dp = 0;
          cr = cr - charge_of(s2, d) - charge_of(s1, d);
          dp = dp + charge_of(s2, d) + charge_of(s1, d);
          if (cr >= k + prof_floor[p] && dp + k <= prof_limit[p]) c[d] = 1'b1;
        end
      end

      n = $countones(c);
      need = (prof_min[p] < 1) ? 1 : prof_min[p];
      if (n < need) begin
        drop_count[tc]++;
        stat_dropped++;
        return;
      end

      adm_valid[s] = 1;
      adm_set[s] = c;
      stat_admitted++;
      rec.desc = acc_desc[s];
      rec.bitmap = c;
      rec.ptr = acc_ptr[s];
      rec.pruned = (c != b);
      rec.accept_edge = edge_index - 5;
      rec.pool_bitmap_flips = 0;
      rec.pool_field_flips = 0;
      if (rec.pruned) begin
        stat_pruned++;
        if (inj_ctrl[1]) begin
          rec.pool_bitmap_flips = 4'(bitmap_flips_now());
          rec.pool_field_flips = 4'(pool_field_flips_now());
        end
      end
      out_queue.push_back(rec);
    endfunction

    // Pool entries that are surely and possibly allocated, for POOL_FREE during traffic
    function void snapshot();
      int h;
      int sure;
      int maybe;
      h = history_slot(edge_index);
      for (int d = 0; d < 64; d++) begin
        snap_credit[h][d] = credit[d];
        snap_depth[h][d] = depth[d];
      end
      snap_deq_error[h] = deq_error;
      for (int i = 0; i < 16; i++) snap_drop[h][i] = drop_count[i];
      snap_corr[h] = corr_count;
      sure = 0;
      maybe = 0;
      for (int e = 0; e < 128; e++) begin
        if (pool_held[e]) sure++;
        else if (pool_requested[e] || pool_release_edge[e] > edge_index - 24) maybe++;
      end
      foreach (out_queue[i]) if (out_queue[i].pruned) maybe++;
      for (int a = 0; a < 6; a++) if (acc_valid[ring_slot(edge_index - a)]) maybe++;
      snap_free_high[h] = 128 - sure;
      snap_free_low[h] = 128 - sure - maybe;
    endfunction

    // Output side
    function void out_shown(longint shown_from);
      int latency;
      if (out_queue.size() == 0) begin
        error($sformatf("out_valid at edge %0d with no admitted descriptor pending", shown_from));
        return;
      end
      latency = int'(shown_from - longint'(out_queue[0].accept_edge));
      if (last_out_edge <= longint'(out_queue[0].accept_edge) + 9) begin
        if (latency != 9)
          error($sformatf("descriptor accepted at edge %0d shown from edge %0d with the queue empty, expected %0d",
                          out_queue[0].accept_edge, shown_from, out_queue[0].accept_edge + 9));
        if (latency > max_latency) max_latency = latency;
        latency_samples++;
      end else if (latency < 9) begin
        error($sformatf("descriptor accepted at edge %0d shown from edge %0d, before its 9 cycles",
                        out_queue[0].accept_edge, shown_from));
      end
    endfunction

    function void out_transfer(longint at_edge, logic [63:0] desc, logic [63:0] bitmap, logic [15:0] ptr);
      expected_out_t rec;
      logic [63:0] want;
      int e;
      if (out_queue.size() == 0) begin
        error($sformatf("output transfer at edge %0d with nothing admitted: desc %h", at_edge, desc));
        return;
      end
      rec = out_queue.pop_front();
      last_out_edge = at_edge;
      if (rec.pruned) begin
        e = int'(desc[6:0]);
        want = {rec.desc[63:12], 1'b1, 4'd0, 7'(e)};
      end else begin
        want = {rec.desc[63:12], 1'b0, rec.desc[10:0]};
      end
      if (desc !== want || bitmap !== rec.bitmap || ptr !== rec.ptr) begin
        error($sformatf("output at edge %0d: desc %h bitmap %h ptr %h, expected desc %h bitmap %h ptr %h (accepted at edge %0d)",
                        at_edge, desc, bitmap, ptr, want, rec.bitmap, rec.ptr, rec.accept_edge));
        return;
      end
      if (rec.pruned) begin
        e = int'(desc[6:0]);
        if (pool_held[e] || pool_requested[e])
          error($sformatf("pruned descriptor at edge %0d took pool entry %0d, which is still in use", at_edge, e));
        pool_held[e] = 1;
        pool_bitmap[e] = rec.bitmap;
        pool_group[e] = rec.desc[10:0];
        pool_ptr[e] = rec.ptr;
        pool_bitmap_flips[e] = int'(rec.pool_bitmap_flips);
        pool_field_flips[e] = int'(rec.pool_field_flips);
      end
    endfunction

    function int held_count();
      int n;
      n = 0;
      for (int e = 0; e < 128; e++) if (pool_held[e]) n++;
      return n;
    endfunction

    function int pruned_pending();
      int n;
      n = 0;
      foreach (out_queue[i]) if (out_queue[i].pruned) n++;
      return n;
    endfunction

    // Pool link
    function void pool_request(longint at_edge, int index);
      expected_rsp_t rsp;
      rsp.index = 7'(index);
      rsp.accept_edge = at_edge;
      rsp.bitmap = '0;
      rsp.group = '0;
      rsp.ptr = '0;
      rsp.corrected = 0;
      if (pool_held[index]) begin
        pool_held[index] = 0;
        pool_requested[index] = 1;

        // Count a corrected word even when the other word fails the read, once per read
        rsp.corrected = 4'(pool_bitmap_flips[index] == 1 || pool_field_flips[index] == 1);

        if (pool_bitmap_flips[index] >= 2 || pool_field_flips[index] >= 2) begin
          rsp.error = 1;
        end else begin
          rsp.error = 0;
          rsp.bitmap = pool_bitmap[index];
          rsp.group = pool_group[index];
          rsp.ptr = pool_ptr[index];
        end
      end else begin
        rsp.error = 1;
      end
      rsp_queue.push_back(rsp);
    endfunction

    function void pool_response(longint at_edge, logic [63:0] bitmap, logic [10:0] group, logic [15:0] ptr, bit err);
      expected_rsp_t rsp;
      if (rsp_queue.size() == 0) begin
        error($sformatf("pool response at edge %0d with no request outstanding", at_edge));
        return;
      end
      rsp = rsp_queue.pop_front();
      stat_responses++;
      pool_requested[rsp.index] = 0;
      pool_release_edge[rsp.index] = at_edge;
      corr_count += int'(rsp.corrected);
      if (at_edge < longint'(rsp.accept_edge) + 3)
        error($sformatf("pool response at edge %0d for the request accepted at edge %0d, less than 3 edges",
                        at_edge, rsp.accept_edge));
      if (err !== rsp.error || bitmap !== rsp.bitmap || group !== rsp.group || ptr !== rsp.ptr)
        error($sformatf("pool response for entry %0d at edge %0d: err %0d bitmap %h group %0d ptr %h, expected err %0d bitmap %h group %0d ptr %h",
                        rsp.index, at_edge, err, bitmap, group, ptr, rsp.error, rsp.bitmap, rsp.group, rsp.ptr));
    endfunction

    // Registers
    function automatic bit mapped(int address);
      if (address[1:0] != 0) return 0;
      if (address <= 'h1C) return 1;
      if (address >= 'h40 && address <= 'h8C) return 1;
      if (address >= 'h100 && address < 'h200 && (address & 'hC) != 'hC) return 1;
      if (address >= 'h400 && address < 'h600) return 1;
      return 0;
    endfunction

    function void reg_write(int address, logic [31:0] data);
      int p;
      if (address == 'h08) begin
        corr_count = 0;
        corr_clear_edge = edge_index;
      end
      else if (address == 'h0C) inj_ctrl = data & 32'h3;
      else if (address == 'h10) inj_check = data & 32'h7FFF;
      else if (address == 'h14) inj_data = data & 32'h3F7F;
      else if (address == 'h18) deq_error[31:0] = deq_error[31:0] & ~data;
      else if (address == 'h1C) deq_error[63:32] = deq_error[63:32] & ~data;
      else if (address >= 'h40 && address <= 'h7C) begin
        drop_count[(address - 'h40) / 4] = 0;
        drop_clear_edge[(address - 'h40) / 4] = edge_index;
      end
      else if (address == 'h80) begin
        tbl_lo = data;
        tbl_lo_mask = '1;
      end else if (address == 'h84) begin
        tbl_hi = data;
        tbl_hi_mask = '1;
      end else if (address == 'h88) begin
        tbl_fields = data & 32'hF_FFFF;
        tbl_fields_mask = 32'hFCFF_FFFF;
      end else if (address >= 'h100 && address < 'h200) begin
        p = (address - 'h100) / 16;
        case (address & 'hC)
          'h0: prof_floor[p] = int'(data[15:0]);
          'h4: prof_limit[p] = int'(data[13:0]);
          'h8: prof_min[p] = int'(data[6:0]);
          default: ;
        endcase
      end
    endfunction

    // Value of a register that holds still during the access, with the bits that are defined
    function automatic bit static_value(int address, output logic [31:0] value, output logic [31:0] mask);
      int p;
      mask = '1;
      value = '0;
      if (address == 'h00) value = {16'h4D43, 8'(num_dest), 8'h01};
      else if (address == 'h0C) value = inj_ctrl;
      else if (address == 'h10) value = inj_check;
      else if (address == 'h14) value = inj_data;
      else if (address == 'h80) begin
        value = tbl_lo;
        mask = tbl_lo_mask;
      end else if (address == 'h84) begin
        value = tbl_hi;
        mask = tbl_hi_mask;
      end else if (address == 'h88) begin
        value = tbl_fields;
        mask = tbl_fields_mask;
      end else if (address >= 'h100 && address < 'h200) begin
        p = (address - 'h100) / 16;
        case (address & 'hC)
          'h0: value = 32'(prof_floor[p]);
          'h4: value = 32'(prof_limit[p]);
          'h8: value = 32'(prof_min[p]);
          default: ;
        endcase
      end else return 0;
      return 1;
    endfunction

    // Check a read against the model over the edges that the access spans
    function void reg_read_check(int address, logic [31:0] value, longint first_edge, longint last_edge);
      logic [31:0] want;
      logic [31:0] mask;
      longint low_edge;
      int h;
      bit hit;
      if (static_value(address, want, mask)) begin
        if ((value & mask) !== (want & mask))
          error($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, want, mask));
        return;
      end
      low_edge = first_edge - 1;
      if (low_edge <= reset_edge) low_edge = reset_edge + 1;
      if (last_edge - low_edge >= HISTORY - 8) begin
        error($sformatf("bench: read of 0x%04h spans %0d edges, beyond the model history", address, last_edge - low_edge));
        return;
      end
      if (address == 'h04) begin
        int low;
        int high;
        low = 128;
        high = 0;
        for (longint t = low_edge; t <= last_edge; t++) begin
          h = history_slot(t);
          if (snap_free_low[h] < low) low = snap_free_low[h];
          if (snap_free_high[h] > high) high = snap_free_high[h];
        end
        if (int'(value) < low || int'(value) > high)
          error($sformatf("POOL_FREE read 0x%08h, expected %0d to %0d", value, low, high));
        return;
      end
      if (address == 'h08 || (address >= 'h40 && address <= 'h7C)) begin
        int unsigned low;
        int unsigned high;
        longint from_edge;
        from_edge = first_edge - 16;
        if (from_edge <= reset_edge) from_edge = reset_edge + 1;
        if (address == 'h08 && from_edge <= corr_clear_edge) from_edge = corr_clear_edge + 1;
        if (address != 'h08 && from_edge <= drop_clear_edge[(address - 'h40) / 4]) from_edge = drop_clear_edge[(address - 'h40) / 4] + 1;
        h = history_slot(from_edge);
        low = (address == 'h08) ? snap_corr[h] : snap_drop[h][(address - 'h40) / 4];
        h = history_slot(last_edge);
        high = (address == 'h08) ? snap_corr[h] : snap_drop[h][(address - 'h40) / 4];
        if (value < low || value > high)
          error($sformatf("counter 0x%04h read %0d, expected %0d to %0d", address, value, low, high));
        return;
      end
      hit = 0;
      for (longint t = low_edge; t <= last_edge; t++) begin
        h = history_slot(t);
        if (address == 'h18) want = snap_deq_error[h][31:0];
        else if (address == 'h1C) want = snap_deq_error[h][63:32];
        else if (address >= 'h400 && address < 'h500) want = 32'(snap_credit[h][(address - 'h400) / 4]);
        else if (address >= 'h500 && address < 'h600) want = 32'(snap_depth[h][(address - 'h500) / 4]);
        else begin
          error($sformatf("bench: no rule for reading 0x%04h", address));
          return;
        end
        if (value === want) hit = 1;
      end
      if (!hit) begin
        h = history_slot(last_edge);
        error($sformatf("read of 0x%04h gave 0x%08h, matching no edge from %0d to %0d (value now 0x%08h)",
                        address, value, low_edge, last_edge, want));
      end
    endfunction

    // Idle state, once nothing is in flight
    function bit outputs_done();
      for (int a = 0; a <= 8; a++) if (acc_valid[ring_slot(edge_index - a)]) return 0;
      return out_queue.size() == 0;
    endfunction

    function bit idle();
      for (int a = 0; a <= 8; a++) if (acc_valid[ring_slot(edge_index - a)]) return 0;
      return out_queue.size() == 0 && rsp_queue.size() == 0;
    endfunction

  endclass

endpackage
