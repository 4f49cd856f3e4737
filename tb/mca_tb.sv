// mca testbench
`timescale 1ns/1ps

module mca_tb;
  import mca_model_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Clocks and resets
  real period_ns = 1.0;
  real core_skew = 0.25;
  real fab_half_ns = 1.0;
  real fab_skew = 0.5;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_skew = period_ns * 0.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd phase so that its edges never meet core edges
  initial begin
    #(0.317);
    forever #(fab_half_ns) fab_clk = ~fab_clk;
  end

  // Ports
  logic        in_valid = 1'b0;
  logic [63:0] in_desc = '0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_desc;
  logic [63:0] out_bitmap;
  logic [15:0] out_ptr;
  logic        out_ready = 1'b0;
  logic        pool_req_valid = 1'b0;
  logic [6:0]  pool_req_idx = '0;
  logic        pool_req_ready;
  logic        pool_rsp_valid;
  logic [63:0] pool_rsp_bitmap;
  logic [10:0] pool_rsp_group;
  logic [15:0] pool_rsp_ptr;
  logic        pool_rsp_err;
  logic        crd_valid = 1'b0;
  logic [5:0]  crd_dest = '0;
  logic [8:0]  crd_amount = '0;
  logic        crd_ready;
  logic        deq_valid = 1'b0;
  logic [5:0]  deq_dest = '0;
  logic [8:0]  deq_amount = '0;
  logic        deq_ready;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // One slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  mca dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .in_valid        (in_valid),
    .in_desc         (in_desc),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_desc        (out_desc),
    .out_bitmap      (out_bitmap),
    .out_ptr         (out_ptr),
    .out_ready       (out_ready),
    .pool_req_valid  (pool_req_valid),
    .pool_req_idx    (pool_req_idx),
    .pool_req_ready  (pool_req_ready),
    .pool_rsp_valid  (pool_rsp_valid),
    .pool_rsp_bitmap (pool_rsp_bitmap),
    .pool_rsp_group  (pool_rsp_group),
    .pool_rsp_ptr    (pool_rsp_ptr),
    .pool_rsp_err    (pool_rsp_err),
    .crd_valid       (crd_valid),
    .crd_dest        (crd_dest),
    .crd_amount      (crd_amount),
    .crd_ready       (crd_ready),
    .deq_valid       (deq_valid),
    .deq_dest        (deq_dest),
    .deq_amount      (deq_amount),
    .deq_ready       (deq_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Random numbers from the bench's own generator, so runs repeat on every simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Results
  mca_model model;
  string test_name;
  int error_count = 0;
  bit finished = 0;

  initial model = new();

  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string text);
    $display("[%0t] ERROR %s", $time, text);
    error_count++;
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void note(string text);
    $display("[core %0d] %s", model.edge_index, text);
  endfunction

  // Link state shared by the monitor, the drivers and the tests
  logic [63:0] src_queue [$];
  bit          src_present = 0;
  bit          src_auto = 0;
  int          src_idle_pct = 0;
  bit          src_wait_ready = 0;
  int          length_mode = 0;
  int          traffic_groups [$];
  bit          idle_garbage = 0;

  int          sink_mode = 0;
  int          sink_ready_pct = 100;
  int          sink_run = 0;

  int          crd_queue_dest [$];
  int          crd_queue_amount [$];
  int          deq_queue_dest [$];
  int          deq_queue_amount [$];
  bit          crd_early = 0;
  bit          deq_early = 0;
  bit          returns_on = 1;
  int          owed_credit [64];
  int          owed_dequeue [64];
  int          crd_next = 0;
  int          deq_next = 0;
  bit          egress_on = 0;
  int          egress_rate [64];
  int          egress_acc [64];
  int          voq [64];

  int          reader_queue [$];
  longint      reader_time [$];
  int          reader_extra [$];
  bit          reader_present = 0;
  int          reader_idx = 0;
  bit          reader_hold = 0;
  bit          reader_wait_ready = 0;
  int          reader_delay_min = 1;
  int          reader_delay_max = 4;
  int          reader_gap = 0;
  longint      reader_next = 0;

  // Monitor state
  bit          checks_on = 0;
  bit          core_reset_event = 0;
  int          reset_low_edges = 0;
  int          reset_high_edges = 0;
  bit          in_ready_seen = 0;
  bit          pool_ready_seen = 0;
  bit          prev_out_valid = 0;
  bit          prev_out_taken = 0;
  logic [63:0] prev_out_desc;
  logic [63:0] prev_out_bitmap;
  logic [15:0] prev_out_ptr;
  longint      accept_total = 0;
  longint      in_ready_low_total = 0;
  longint      table_slot_total = 0;
  int          in_ready_low_run = 0;
  int          in_ready_low_run_max = 0;
  int          out_low_run = 0;
  int          out_low_run_accepts = 0;
  longint      last_accept_edge = 0;
  longint      last_crd_edge = 0;
  longint      last_deq_edge = 0;

  always @(negedge core_rst_n) core_reset_event = 1;

  function automatic void link_reset();
    src_queue.delete();
    src_present = 0;
    src_auto = 0;
    crd_queue_dest.delete();
    crd_queue_amount.delete();
    deq_queue_dest.delete();
    deq_queue_amount.delete();
    for (int d = 0; d < 64; d++) begin
      owed_credit[d] = 0;
      owed_dequeue[d] = 0;
      egress_acc[d] = 0;
      voq[d] = 0;
    end
    reader_queue.delete();
    reader_time.delete();
    reader_extra.delete();
    reader_present = 0;
  endfunction

  function automatic logic [63:0] make_desc(int group, int length, int tc);
    logic [63:0] desc;
    desc = {rand32(), rand32()};
    desc[10:0] = 11'(group);
    desc[14:12] = 3'(tc);
    desc[28:15] = 14'(length);
    return desc;
  endfunction

  function automatic int pick_length();
    int r;
    if (length_mode == 1) return urange(1, 256);
    if (length_mode == 2) return urange(0, 16383);
    if (length_mode == 3) return urange(0, 1280);
    r = urange(0, 99);
    if (r < 45) return 64;
    if (r < 60) return urange(65, 256);
    if (r < 75) return urange(257, 1024);
    if (r < 92) return 1518;
    return urange(4096, 9216);
  endfunction

  function automatic logic [63:0] auto_desc();
    int g;
    g = traffic_groups[urange(0, traffic_groups.size() - 1)];
    return make_desc(g, pick_length(), urange(0, 7));
  endfunction

  // Link partners, advanced once per core edge
  function automatic void link_update(bit accepted, bit out_taken, bit req_taken, bit crd_taken, bit deq_taken);
    longint t;
    t = model.edge_index;

    if (accepted) begin
      void'(src_queue.pop_front());
      src_present = 0;
    end
    if (src_auto && src_queue.size() == 0 && traffic_groups.size() != 0) src_queue.push_back(auto_desc());
    if (!src_present && src_queue.size() != 0) src_present = !chance(src_idle_pct);

    if (out_taken) begin
      int k;
      k = cost_of(out_desc);
      for (int d = 0; d < 64; d++) if (out_bitmap[d]) voq[d] += k;
      if (out_desc[11]) begin
        reader_queue.push_back(int'(out_desc[6:0]));
        reader_time.push_back(t + longint'(urange(reader_delay_min, reader_delay_max)));
      end
    end

    if (req_taken) reader_present = 0;
    if (!reader_present && reader_extra.size() != 0) begin
      reader_present = 1;
      reader_idx = reader_extra.pop_front();
    end
    if (!reader_present && !reader_hold && reader_queue.size() != 0 && reader_time[0] <= t && t >= reader_next) begin
      reader_present = 1;
      reader_idx = reader_queue.pop_front();
      void'(reader_time.pop_front());
      reader_next = t + longint'(reader_gap);
    end

    if (crd_taken) begin
      void'(crd_queue_dest.pop_front());
      void'(crd_queue_amount.pop_front());
    end
    if (deq_taken) begin
      void'(deq_queue_dest.pop_front());
      void'(deq_queue_amount.pop_front());
    end

    if (egress_on) begin
      for (int d = 0; d < 64; d++) begin
        int units;
        egress_acc[d] += egress_rate[d];
        units = egress_acc[d] >> 8;
        if (units > voq[d]) units = voq[d];
        egress_acc[d] -= units << 8;
        if (egress_acc[d] > 1024) egress_acc[d] = 1024;
        voq[d] -= units;
        owed_credit[d] += units;
        owed_dequeue[d] += units;
      end
    end

    if (returns_on && crd_queue_dest.size() == 0) begin
      for (int i = 0; i < 64; i++) begin
        int d;
        d = (crd_next + i) % 64;
        if (owed_credit[d] > 0) begin
          int amount;
          amount = (owed_credit[d] > 511) ? 511 : owed_credit[d];
          owed_credit[d] -= amount;
          crd_queue_dest.push_back(d);
          crd_queue_amount.push_back(amount);
          crd_next = d + 1;
          break;
        end
      end
    end
    if (returns_on && deq_queue_dest.size() == 0) begin
      for (int i = 0; i < 64; i++) begin
        int d;
        d = (deq_next + i) % 64;
        if (owed_dequeue[d] > 0) begin
          int amount;
          amount = (owed_dequeue[d] > 511) ? 511 : owed_dequeue[d];
          owed_dequeue[d] -= amount;
          deq_queue_dest.push_back(d);
          deq_queue_amount.push_back(amount);
          deq_next = d + 1;
          break;
        end
      end
    end
  endfunction

  // Port rules that hold in every cycle
  function automatic void check_outputs_zero();
    if (!out_valid && (out_desc !== '0 || out_bitmap !== '0 || out_ptr !== '0))
      fail($sformatf("out_* not zero while out_valid is low: desc %h bitmap %h ptr %h", out_desc, out_bitmap, out_ptr));
    if ((!pool_rsp_valid || pool_rsp_err) && (pool_rsp_bitmap !== '0 || pool_rsp_group !== '0 || pool_rsp_ptr !== '0))
      fail($sformatf("pool_rsp_* data not zero (valid %0d err %0d): bitmap %h group %h ptr %h",
                     pool_rsp_valid, pool_rsp_err, pool_rsp_bitmap, pool_rsp_group, pool_rsp_ptr));
    if (scan_out !== '0) fail($sformatf("scan_out %h while scan_en is 0", scan_out));
    if (out_valid && model.num_dest < 64 && (out_bitmap >> model.num_dest) != 0)
      fail($sformatf("out_bitmap %h has bits at or above NUM_DEST", out_bitmap));
  endfunction

  // Core monitor: sample at the edge, check, advance the model and the link partners
  always @(posedge core_clk) begin
    bit in_reset;
    bit accepted;
    bit out_taken;
    bit req_taken;
    bit crd_taken;
    bit deq_taken;

    in_reset = !core_rst_n || core_reset_event;
    core_reset_event = 0;

    if (in_reset) begin
      reset_low_edges++;
      reset_high_edges = 0;
      in_ready_seen = 0;
      pool_ready_seen = 0;
      if (reset_low_edges >= 3 && !checks_on) checks_on = 1;
      if (checks_on && reset_low_edges >= 1) begin
        if (in_ready !== 1'b0 || pool_req_ready !== 1'b0 || crd_ready !== 1'b0 || deq_ready !== 1'b0)
          fail($sformatf("a ready is high while the core is in reset: in %b pool %b crd %b deq %b",
                         in_ready, pool_req_ready, crd_ready, deq_ready));
        if (out_valid !== 1'b0 || pool_rsp_valid !== 1'b0)
          fail($sformatf("a valid is high while the core is in reset: out %b pool_rsp %b", out_valid, pool_rsp_valid));
        // Data outputs clear at the first edge of the reset, so they are zero from the second
        if (reset_low_edges >= 2) check_outputs_zero();
      end
      model.reset();
      link_reset();
      model.core_edge(0, '0, 0, 0, 0, 0, 0, 0);
      prev_out_valid = 0;
      prev_out_taken = 0;
      in_ready_low_run = 0;
      out_low_run = 0;
    end else if (checks_on) begin
      reset_low_edges = 0;
      if (reset_high_edges < 1000) reset_high_edges++;

      accepted = in_valid && in_ready;
      out_taken = out_valid && out_ready;
      req_taken = pool_req_valid && pool_req_ready;
      crd_taken = crd_valid && crd_ready;
      deq_taken = deq_valid && deq_ready;

      // readies rise within 4 core cycles of the reset release
      if (in_ready) in_ready_seen = 1;
      if (pool_req_ready) pool_ready_seen = 1;
      if (reset_high_edges >= 6 && (!crd_ready || !deq_ready))
        fail($sformatf("crd_ready %b deq_ready %b low outside reset", crd_ready, deq_ready));
      if (reset_high_edges == 6 && (!in_ready_seen || !pool_ready_seen))
        fail("in_ready or pool_req_ready did not rise within 4 cycles of the reset release");

      check_outputs_zero();

      if (prev_out_valid && !prev_out_taken) begin
        if (!out_valid || out_desc !== prev_out_desc || out_bitmap !== prev_out_bitmap || out_ptr !== prev_out_ptr)
          fail($sformatf("out_* changed before its transfer: valid %b desc %h, was desc %h", out_valid, out_desc, prev_out_desc));
      end

      // table slot: in_ready low while a table command is pending
      if (!in_ready) begin
        in_ready_low_total++;
        in_ready_low_run++;
        if (in_ready_low_run > in_ready_low_run_max) in_ready_low_run_max = in_ready_low_run;
        if (model.table_cmd_pending) begin
          model.table_slot();
          table_slot_total++;
        end
      end else begin
        in_ready_low_run = 0;
      end

      if (accepted) accept_total++;
      model.core_edge(accepted, in_desc, crd_taken, int'(crd_dest), int'(crd_amount),
                      deq_taken, int'(deq_dest), int'(deq_amount));

      if (accepted) last_accept_edge = model.edge_index;
      if (crd_taken) last_crd_edge = model.edge_index;
      if (deq_taken) last_deq_edge = model.edge_index;

      if (out_valid && (!prev_out_valid || prev_out_taken)) model.out_shown(model.edge_index - 1);
      if (out_taken) model.out_transfer(model.edge_index, out_desc, out_bitmap, out_ptr);
      prev_out_valid = out_valid;
      prev_out_taken = out_taken;
      prev_out_desc = out_desc;
      prev_out_bitmap = out_bitmap;
      prev_out_ptr = out_ptr;

      if (pool_rsp_valid) model.pool_response(model.edge_index, pool_rsp_bitmap, pool_rsp_group, pool_rsp_ptr, pool_rsp_err);
      if (req_taken) model.pool_request(model.edge_index, int'(pool_req_idx));

      // accepts while the sink stalls
      if (!out_ready) begin
        if (out_low_run == 0) out_low_run_accepts = 0;
        out_low_run++;
        if (accepted) out_low_run_accepts++;
      end else begin
        if (out_low_run >= 100 && out_low_run_accepts > 40)
          fail($sformatf("%0d descriptors accepted during %0d cycles of out_ready low", out_low_run_accepts, out_low_run));
        out_low_run = 0;
      end

      link_update(accepted, out_taken, req_taken, crd_taken, deq_taken);
    end else begin
      model.core_edge(0, '0, 0, 0, 0, 0, 0, 0);
    end

    while (model.errors.size() != 0) fail(model.errors.pop_front());
  end

  // Core drivers, a quarter period after the edge
  always @(posedge core_clk) begin
    #(core_skew);
    drive_core();
  end

  task automatic drive_core();
    if (src_present && (in_valid || !src_wait_ready || in_ready)) begin
      in_valid = 1'b1;
      in_desc = src_queue[0];
    end else begin
      in_valid = 1'b0;
      in_desc = idle_garbage ? {rand32(), rand32()} : '0;
    end

    case (sink_mode)
      0: out_ready = 1'b1;
      1: out_ready = ~out_ready;
      2: out_ready = chance(sink_ready_pct);
      3: begin
        if (sink_run <= 0) begin
          out_ready = ~out_ready;
          sink_run = out_ready ? urange(5, 60) : urange(20, 300);
        end
        sink_run--;
      end
      default: out_ready = 1'b0;
    endcase

    if (crd_queue_dest.size() != 0 && (crd_ready || crd_early)) begin
      crd_valid = 1'b1;
      crd_dest = 6'(crd_queue_dest[0]);
      crd_amount = 9'(crd_queue_amount[0]);
    end else begin
      crd_valid = 1'b0;
      crd_dest = idle_garbage ? 6'(rand32()) : '0;
      crd_amount = idle_garbage ? 9'(rand32()) : '0;
    end
    if (deq_queue_dest.size() != 0 && (deq_ready || deq_early)) begin
      deq_valid = 1'b1;
      deq_dest = 6'(deq_queue_dest[0]);
      deq_amount = 9'(deq_queue_amount[0]);
    end else begin
      deq_valid = 1'b0;
      deq_dest = idle_garbage ? 6'(rand32()) : '0;
      deq_amount = idle_garbage ? 9'(rand32()) : '0;
    end

    if (reader_present && (pool_req_valid || !reader_wait_ready || pool_req_ready)) begin
      pool_req_valid = 1'b1;
      pool_req_idx = 7'(reader_idx);
    end else begin
      pool_req_valid = 1'b0;
      pool_req_idx = idle_garbage ? 7'(rand32()) : '0;
    end
  endtask

  // AHB-Lite protocol checks on every fabric edge
  bit  fab_checks_on = 0;
  int  fab_low_edges = 0;
  bit  fab_post_reset = 0;
  bit  dphase_active = 0;
  bit  dphase_real = 0;
  bit  dphase_write = 0;
  bit  dphase_error_first = 0;
  bit  fab_reset_event = 0;
  longint fab_edges = 0;
  longint fab_release_edge = 0;

  always @(negedge fab_rst_n) fab_reset_event = 1;

  always @(posedge fab_clk) begin
    fab_edges++;
    if (!fab_rst_n) begin
      fab_low_edges++;
      if (fab_low_edges >= 2) fab_checks_on = 1;
      if (fab_checks_on && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low while fab_rst_n is low");
      dphase_active = 0;
      dphase_error_first = 0;
      fab_post_reset = 1;
    end else begin
      if (fab_low_edges != 0) begin
        fab_release_edge = fab_edges;
        if (fab_checks_on && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high right after fab_rst_n rises");
      end
      fab_low_edges = 0;
      if (fab_checks_on) begin
        if (dphase_active) begin
          if (ahb_hreadyout) begin
            if (ahb_hresp) begin
              if (!dphase_error_first) fail("ERROR response without its first cycle");
            end else begin
              if (dphase_error_first) fail("ERROR response ended OKAY");
              if (!(dphase_real && !dphase_write) && ahb_hrdata !== '0)
                fail($sformatf("ahb_hrdata %h outside the last cycle of an OKAY read", ahb_hrdata));
            end
            dphase_active = 0;
            dphase_error_first = 0;
          end else begin
            if (dphase_error_first) fail("ERROR response longer than two cycles");
            if (!dphase_real && !ahb_hresp) fail("IDLE or BUSY transfer got a wait state");
            if (ahb_hresp) dphase_error_first = 1;
            if (ahb_hrdata !== '0) fail($sformatf("ahb_hrdata %h during a wait state", ahb_hrdata));
          end
        end else begin
          if (ahb_hresp !== 1'b0) fail("ahb_hresp high with no transfer");
          if (ahb_hrdata !== '0) fail($sformatf("ahb_hrdata %h with no transfer", ahb_hrdata));
          if (!fab_post_reset && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low with no transfer");
        end
        if (ahb_hreadyout) fab_post_reset = 0;
      end
      if (ahb_hsel && ahb_hready) begin
        dphase_active = 1;
        dphase_real = ahb_htrans[1];
        dphase_write = ahb_hwrite;
        dphase_error_first = 0;
      end
    end
  end

  // AHB master
  real    access_start_time;
  real    access_end_time;
  longint access_start_fab_edge;
  longint access_end_fab_edge;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hwdata = '0;
  endtask

  // The master runs as one process, so that its code exists once however many accesses the tests make.
  // A request holds one transfer, or two whose address phases are pipelined.
  int          request_address [2];
  bit          request_write [2];
  logic [31:0] request_wdata [2];
  logic [2:0]  request_size;
  logic [1:0]  request_trans;
  bit          request_now;
  bit          request_select;
  bit          request_pair;
  bit          request_pending = 0;
  logic [31:0] result_rdata [2];
  int          result_resp [2];
  longint      result_first_edge [2];
  longint      result_last_edge [2];

  task automatic ahb_access(input int address, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input bit now,
                            output logic [31:0] rdata, output int resp,
                            output longint first_edge, output longint last_edge);
    request_address[0] = address;
    request_write[0] = write;
    request_wdata[0] = wdata;
    request_size = size;
    request_trans = trans;
    request_now = now;
    request_select = 1;
    request_pair = 0;
    request_pending = 1;
    wait (!request_pending);
    rdata = result_rdata[0];
    resp = result_resp[0];
    first_edge = result_first_edge[0];
    last_edge = result_last_edge[0];
  endtask

  initial forever begin
    wait (request_pending);
    master_access();
    request_pending = 0;
  end

  task automatic master_access();
    int cycles;
    int count;
    bit table_cmd;
    count = request_pair ? 2 : 1;
    for (int i = 0; i < 2; i++) begin
      result_rdata[i] = '0;
      result_resp[i] = ABORTED;
      result_first_edge[i] = model.edge_index;
      result_last_edge[i] = model.edge_index;
    end
    if (!request_now) begin
      @(posedge fab_clk);
      #(fab_skew);
    end
    fab_reset_event = 0;
    ahb_hsel = request_select;
    ahb_haddr = 16'(request_address[0]);
    ahb_htrans = request_trans;
    ahb_hwrite = request_write[0];
    ahb_hsize = request_size;

    // first address phase, held while the slave is not ready
    cycles = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n || fab_reset_event) begin
        #(fab_skew);
        bus_idle();
        return;
      end
      if (ahb_hready) break;
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("address phase of 0x%04h held for 1000 fabric cycles", request_address[0]));
        finish_bench();
      end
    end

    for (int i = 0; i < count; i++) begin
      table_cmd = request_select && request_write[i] && request_address[i] == 'h8C && request_trans[1] && request_size == WORD;
      result_first_edge[i] = model.edge_index;
      access_start_time = $realtime;
      access_start_fab_edge = fab_edges;
      if (table_cmd) model.table_cmd_begin(request_wdata[i]);
      #(fab_skew);
      if (i + 1 < count) begin
        ahb_haddr = 16'(request_address[i + 1]);
        ahb_hwrite = request_write[i + 1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = request_write[i] ? request_wdata[i] : '0;

      // data phase, which ends at the edge that takes the next address phase
      cycles = 0;
      forever begin
        @(posedge fab_clk);
        if (!fab_rst_n || fab_reset_event) begin
          if (table_cmd) model.table_cmd_abandon();
          #(fab_skew);
          bus_idle();
          return;
        end
        cycles++;
        if (ahb_hready) break;
        if (cycles > 2000) begin
          fail($sformatf("access to 0x%04h hung for 2000 fabric cycles", request_address[i]));
          finish_bench();
        end
      end
      result_rdata[i] = ahb_hrdata;
      result_resp[i] = ahb_hresp ? ERROR : OKAY;
      result_last_edge[i] = model.edge_index;
      access_end_time = $realtime;
      access_end_fab_edge = fab_edges;
      if (table_cmd && result_resp[i] != OKAY) model.table_cmd_abandon();
      if (table_cmd && result_resp[i] == OKAY && model.table_cmd_pending) begin
        fail("table command ended with no in_ready bubble");
        model.table_slot();
      end
    end
    #(fab_skew);
    ahb_hwdata = '0;
  endtask

  // Two transfers back to back, the second address phase in the first data phase
  task automatic ahb_pair(int address0, bit write0, logic [31:0] wdata0, int address1, bit write1, logic [31:0] wdata1);
    request_address = '{address0, address1};
    request_write = '{write0, write1};
    request_wdata = '{wdata0, wdata1};
    request_size = WORD;
    request_trans = NONSEQ;
    request_now = 0;
    request_select = 1;
    request_pair = 1;
    request_pending = 1;
    wait (!request_pending);
    for (int i = 0; i < 2; i++) begin
      if (result_resp[i] != OKAY) fail($sformatf("pipelined access to 0x%04h ended with response %0d", request_address[i], result_resp[i]));
      else if (request_write[i]) model.reg_write(request_address[i], request_wdata[i]);
      else model.reg_read_check(request_address[i], result_rdata[i], result_first_edge[i], result_last_edge[i]);
    end
  endtask

  // A transfer with ahb_hsel low, which the slave must ignore
  task automatic ahb_deselected(int address, bit write, logic [31:0] wdata);
    request_address[0] = address;
    request_write[0] = write;
    request_wdata[0] = wdata;
    request_size = WORD;
    request_trans = NONSEQ;
    request_now = 0;
    request_select = 0;
    request_pair = 0;
    request_pending = 1;
    wait (!request_pending);
    if (result_resp[0] != OKAY || result_rdata[0] !== '0) fail("transfer with ahb_hsel low was answered");
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    longint first_edge;
    longint last_edge;
    ahb_access(address, 1, data, WORD, NONSEQ, 0, rdata, resp, first_edge, last_edge);
    if (resp != OKAY) fail($sformatf("write of 0x%08h to 0x%04h ended with response %0d", data, address, resp));
    else model.reg_write(address, data);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    int resp;
    longint first_edge;
    longint last_edge;
    ahb_access(address, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
    if (resp != OKAY) fail($sformatf("read of 0x%04h ended with response %0d", address, resp));
    else model.reg_read_check(address, data, first_edge, last_edge);
  endtask

  task automatic reg_check(int address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic expect_error(int address, bit write, logic [2:0] size, logic [1:0] trans);
    logic [31:0] rdata;
    int resp;
    longint first_edge;
    longint last_edge;
    ahb_access(address, write, 32'hFFFF_FFFF, size, trans, 0, rdata, resp, first_edge, last_edge);
    if (resp != ERROR) fail($sformatf("access to 0x%04h (write %0d size %0d) ended %0d, expected ERROR", address, write, size, resp));
  endtask

  // Waiting
  task automatic tick(int n);
    repeat (n) @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  task automatic fab_tick(int n);
    repeat (n) @(posedge fab_clk);
    #(fab_skew);
  endtask

  task automatic wait_returns();
    int guard;
    guard = 0;
    forever begin
      bit busy;
      busy = crd_queue_dest.size() != 0 || deq_queue_dest.size() != 0;
      for (int d = 0; d < 64; d++) if (owed_credit[d] != 0 || owed_dequeue[d] != 0) busy = 1;
      if (!busy) break;
      tick(1);
      guard++;
      if (guard > 20000) begin
        fail("credit returns never drained");
        finish_bench();
      end
    end
    tick(4);
  endtask

  task automatic wait_idle(int rest = 32);
    int guard;
    guard = 0;
    forever begin
      if (src_queue.size() == 0 && !src_present && model.idle() && reader_queue.size() == 0 && !reader_present
          && reader_extra.size() == 0
          && crd_queue_dest.size() == 0 && deq_queue_dest.size() == 0) break;
      tick(1);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("no drain: %0d descriptors and %0d pool responses still expected, %0d reads queued",
                       model.out_queue.size(), model.rsp_queue.size(), reader_queue.size()));
        finish_bench();
      end
    end
    tick(rest);
  endtask

  task automatic wait_out_drained();
    int guard;
    guard = 0;
    while (src_queue.size() != 0 || src_present || !model.outputs_done()) begin
      tick(1);
      guard++;
      if (guard > 20000) begin
        fail("admitted descriptors never left");
        finish_bench();
      end
    end
    tick(2);
  endtask

  task automatic send(logic [63:0] desc);
    src_queue.push_back(desc);
  endtask

  task automatic send_wait(logic [63:0] desc);
    src_queue.push_back(desc);
    while (src_queue.size() != 0) tick(1);
  endtask

  task automatic grant(int d, int amount);
    owed_credit[d] += amount;
  endtask

  task automatic push_return(int d, int amount);
    crd_queue_dest.push_back(d);
    crd_queue_amount.push_back(amount);
  endtask

  task automatic push_dequeue(int d, int amount);
    deq_queue_dest.push_back(d);
    deq_queue_amount.push_back(amount);
  endtask

  task automatic read_entry(int e);
    reader_extra.push_back(e);
  endtask

  // Split an amount into returns or dequeues of varied size
  task automatic return_in_parts(int d, int amount);
    while (amount > 0) begin
      int part;
      part = urange(300, 511);
      if (part > amount) part = amount;
      push_return(d, part);
      amount -= part;
    end
  endtask

  task automatic dequeue_in_parts(int d, int amount);
    while (amount > 0) begin
      int part;
      part = urange(300, 511);
      if (part > amount) part = amount;
      push_dequeue(d, part);
      amount -= part;
    end
  endtask

  function automatic int length_of_cost(int k);
    if (k <= 1) return urange(0, 64);
    return urange(64 * (k - 1) + 1, (k >= 256) ? 16383 : 64 * k);
  endfunction

  // Send a descriptor with one return or dequeue sampled o edges after its accept (o from -1)
  task automatic send_with_update(logic [63:0] desc, bit is_return, int d, int amount, int o);
    tick(1);
    send(desc);
    tick(1 + o);
    if (is_return) push_return(d, amount);
    else push_dequeue(d, amount);
  endtask

  // Configuration
  task automatic write_profile(int p, int floor, int limit, int minimum);
    reg_write('h100 + 16 * p, 32'(floor));
    reg_write('h104 + 16 * p, 32'(limit));
    reg_write('h108 + 16 * p, 32'(minimum));
  endtask

  task automatic write_group(int g, logic [63:0] bitmap, logic [15:0] ptr, int profile);
    reg_write('h80, bitmap[31:0]);
    reg_write('h84, bitmap[63:32]);
    reg_write('h88, {12'd0, 4'(profile), ptr});
    reg_write('h8C, 32'h8000_0000 | 32'(g));
  endtask

  task automatic read_group(int g);
    reg_write('h8C, 32'(g));
    reg_check('h80);
    reg_check('h84);
    reg_check('h88);
  endtask

  function automatic logic [63:0] random_bitmap(int low, int high, int fanout);
    logic [63:0] bitmap;
    bitmap = '0;
    if (fanout > high - low + 1) fanout = high - low + 1;
    while ($countones(bitmap) < fanout) bitmap[urange(low, high)] = 1'b1;
    return bitmap;
  endfunction

  task automatic power_on();
    logic [31:0] id;
    int resp;
    longint first_edge;
    longint last_edge;
    int n;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    bus_idle();
    tick(12);
    fab_tick(1);
    fab_rst_n = 1'b1;
    tick(2);
    core_rst_n = 1'b1;
    fab_tick(40);
    ahb_access('h0, 0, '0, WORD, NONSEQ, 0, id, resp, first_edge, last_edge);
    if (resp != OKAY) begin
      fail($sformatf("ID read after power-on ended with response %0d", resp));
      finish_bench();
    end
    n = int'(id[15:8]);
    if (id[31:16] != 16'h4D43 || id[7:0] != 8'h01 || n < 48 || n > 64) begin
      fail($sformatf("ID register 0x%08h", id));
      finish_bench();
    end
    model.num_dest = n;
    note($sformatf("power-on done, NUM_DEST %0d", n));
  endtask

  // Final audit at idle: every counter and register that traffic moves
  task automatic audit(bit counters);
    note("audit");
    reg_check('h04);
    reg_check('h08);
    reg_check('h18);
    reg_check('h1C);
    for (int i = 0; i < 16; i++) reg_check('h40 + 4 * i);
    if (counters) begin
      for (int d = 0; d < model.num_dest; d++) begin
        reg_check('h400 + 4 * d);
        reg_check('h500 + 4 * d);
      end
    end
  endtask

  function automatic logic [63:0] every_destination();
    return (model.num_dest >= 64) ? '1 : ((64'd1 << model.num_dest) - 1);
  endfunction

  // Credit of every destination on either side of k + F, one return per round in the check window
  task automatic credit_margins();
    int n;
    int target;
    n = model.num_dest;
    write_profile(6, 0, 16383, 1);
    write_group(160, every_destination(), 16'h1600, 6);
    target = 300;
    for (int d = 0; d < n; d++) if (model.credit[d] > target) target = model.credit[d];
    for (int r = 0; r < n + 3; r++) begin
      int k;
      int e;
      int amount;
      int room;
      int o;
      bit pass [64];
      int want [64];
      k = urange(1, 256);
      e = (r < n) ? r : urange(0, n - 1);
      if (r < n) begin
        target += urange(1, 124000 / n);
        if (target > 65000) target = 65000;
      end else begin
        target = 65535;
      end
      for (int d = 0; d < n; d++) begin
        pass[d] = chance(50);
        want[d] = pass[d] ? target : target - 1;
      end

      // pick the late return of e, which saturates the sum in the last rounds
      room = want[e] - model.credit[e];
      if (target == 65535 && pass[e]) begin
        int spare;
        spare = urange(0, (room < 400) ? room : 400);
        amount = urange(spare + 1, 511);
        room = room - spare;
      end else begin
        amount = urange(1, 511);
        if (amount > room) amount = room;
        room = room - amount;
      end

      // bring every credit to its value, and keep the depths low with dequeues
      for (int d = 0; d < n; d++) begin
        if (d == e) return_in_parts(d, room);
        else return_in_parts(d, want[d] - model.credit[d]);
        if (target == 65535 && pass[d] && d != e) push_return(d, urange(0, 511));
        if (model.depth[d] != 0) push_dequeue(d, urange(0, (model.depth[d] < 511) ? model.depth[d] : 511));
      end
      wait_returns();
      reg_write('h100 + 16 * 6, 32'(target - k));

      o = (r % 3 == 2) ? urange(-1, 3) : 4;
      send_with_update(make_desc(160, length_of_cost(k), urange(0, 7)), 1, e, amount, o);
      wait_idle(4);
      if (last_crd_edge - last_accept_edge != o)
        fail($sformatf("bench: return landed %0d edges from the accept, meant %0d", last_crd_edge - last_accept_edge, o));
      for (int d = 0; d < n; d++) begin
        int planned;
        planned = pass[d] ? want[d] - k : want[d];
        if (model.credit[d] != planned)
          fail($sformatf("bench: credit round %0d left destination %0d at %0d, planned %0d", r, d, model.credit[d], planned));
      end
    end
  endtask

  // Depth of every destination on either side of L - k, one dequeue per round in the check window
  task automatic depth_margins();
    int n;
    int level;
    n = model.num_dest;
    write_profile(6, 0, 16383, 1);
    write_profile(7, 0, 0, 1);
    write_group(161, every_destination(), 16'h1610, 7);
    for (int r = 0; r < n; r++) begin
      int k;
      int low;
      int raise;
      int amount;
      int o;
      bit pass [64];
      int want [64];
      k = urange(1, 256);
      level = (15000 * r) / n + urange(0, 500) + urange(-1500, 1500);
      if (level < 0) level = 0;
      if (level > 15800) level = 15800;

      // raise every depth above the level with descriptors to all
      low = 16383;
      for (int d = 0; d < n; d++) if (model.depth[d] < low) low = model.depth[d];
      raise = level + 2 - low;
      while (raise > 0) begin
        int part;
        part = (raise > 256) ? 256 : raise;
        send(make_desc(160, length_of_cost(part), urange(0, 7)));
        raise -= part;
      end
      wait_out_drained();

      // dequeue every depth to the level or one above, topping the credits up meanwhile
      for (int d = 0; d < n; d++) begin
        pass[d] = chance(50);
        want[d] = pass[d] ? level : level + 1;
      end
      amount = urange(1, 511);
      if (amount > model.depth[r] - want[r]) amount = model.depth[r] - want[r];
      for (int d = 0; d < n; d++) begin
        dequeue_in_parts(d, model.depth[d] - want[d] - ((d == r) ? amount : 0));
        push_return(d, urange(0, 511));
      end
      wait_returns();
      reg_write('h104 + 16 * 7, 32'(level + k));

      o = (r % 3 == 2) ? urange(-1, 3) : 4;
      send_with_update(make_desc(161, length_of_cost(k), urange(0, 7)), 0, r, amount, o);
      wait_idle(4);
      if (last_deq_edge - last_accept_edge != o)
        fail($sformatf("bench: dequeue landed %0d edges from the accept, meant %0d", last_deq_edge - last_accept_edge, o));
      for (int d = 0; d < n; d++) begin
        int planned;
        planned = pass[d] ? want[d] + k : want[d];
        if (model.depth[d] != planned)
          fail($sformatf("bench: depth round %0d left destination %0d at %0d, planned %0d", r, d, model.depth[d], planned));
      end
    end
  endtask

  task automatic stop_traffic();
    src_auto = 0;
    egress_on = 0;
    sink_mode = 0;
    reader_hold = 0;
    reader_gap = 0;
    reader_delay_min = 1;
    reader_delay_max = 4;
    wait_idle();
  endtask

  function automatic void report_stats();
    note($sformatf("accepted %0d admitted %0d pruned %0d dropped %0d pool responses %0d",
                   model.stat_accepted, model.stat_admitted, model.stat_pruned, model.stat_dropped, model.stat_responses));
  endfunction

  // Workload: sustained traffic with prunes, returns, dequeues and a prompt replication engine
  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepts_start;
    longint low_start;
    real mpps;
    real window_start_ns;
    real window_end_ns;
    power_on();
    write_profile(1, 32, 3000, 1);
    write_profile(2, 96, 2400, 2);
    write_profile(3, 0, 4000, 1);
    write_profile(4, 256, 1600, 3);
    for (int d = 0; d < model.num_dest; d++) begin
      grant(d, 700);
      egress_rate[d] = urange(240, 640);
    end
    for (int i = 0; i < 40; i++) begin
      write_group(37 * i + 11, random_bitmap(0, model.num_dest - 1, urange(2, 10)), 16'(rand32()), urange(1, 4));
      traffic_groups.push_back(37 * i + 11);
    end
    wait_returns();

    note("traffic starts");
    model.clear_stats();
    egress_on = 1;
    reader_delay_min = 2;
    reader_delay_max = 8;
    length_mode = 0;
    src_auto = 1;
    tick(500);
    window_start = model.edge_index;
    window_start_ns = $realtime;
    accepts_start = accept_total;
    low_start = in_ready_low_total;
    tick(3500);
    window_cycles = model.edge_index - window_start;
    window_end_ns = $realtime;
    mpps = real'(accept_total - accepts_start) * 1000.0 / (real'(window_cycles) * period_ns);
    if (in_ready_low_total != low_start)
      fail($sformatf("in_ready fell for %0d cycles with out_ready high and the pool not full", in_ready_low_total - low_start));
    note($sformatf("steady window: %0d accepts in %0d cycles", accept_total - accepts_start, window_cycles));
    note($sformatf("pruned %0d of %0d admitted, %0d dropped of %0d accepted",
                   model.stat_pruned, model.stat_admitted, model.stat_dropped, model.stat_accepted));
    if (model.stat_pruned * 2 >= model.stat_admitted || model.stat_pruned == 0)
      fail("bench: prune share of the workload is not between zero and one half");
    stop_traffic();
    audit(1);
    $display("FIGURE mpps %0d", $rtoi(mpps + 0.5));
    $display("FIGURE workload_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(window_end_ns));
  endtask

  // Back-pressure: out_ready toggling, random and held low for long stretches
  task automatic test_backpressure();
    int z;
    power_on();
    z = model.num_dest - 1;
    write_profile(1, 0, 16383, 1);
    for (int d = 0; d < z; d++) grant(d, 3000);
    for (int i = 0; i < 16; i++) begin
      logic [63:0] bitmap;
      bitmap = random_bitmap(0, z - 1, urange(1, 6));
      if (i % 4 == 3) bitmap[z] = 1'b1;
      write_group(200 + i, bitmap, 16'(rand32()), 1);
      traffic_groups.push_back(200 + i);
    end
    wait_returns();

    model.clear_stats();
    length_mode = 1;
    idle_garbage = 1;
    reader_delay_min = 1;
    reader_delay_max = 6;
    src_auto = 1;
    note("out_ready toggles every cycle");
    sink_mode = 1;
    tick(500);
    note("out_ready random");
    sink_mode = 2;
    sink_ready_pct = 50;
    tick(500);
    note("out_ready held low for long stretches");
    sink_mode = 3;
    tick(1500);
    note("out_ready falls in steady traffic");
    for (int i = 0; i < 16; i++) begin
      sink_mode = 0;
      tick(urange(10, 30));
      sink_mode = 4;
      tick(urange(1, 15));
    end
    note("out_ready mostly low");
    sink_mode = 2;
    sink_ready_pct = 10;
    tick(600);
    note("source with gaps");
    src_idle_pct = 40;
    sink_ready_pct = 70;
    tick(400);
    src_idle_pct = 0;
    stop_traffic();
    audit(1);
  endtask

  // Admission loop and the exact timing of updates
  task automatic test_loop();
    int admitted_before;
    int pruned_before;
    power_on();
    write_profile(1, 10, 16383, 1);
    write_profile(2, 0, 40, 1);
    write_profile(3, 0, 16383, 2);
    write_profile(4, 0, 16383, 1);
    write_group(100, 64'h8, 16'h1100, 1);
    write_group(101, 64'h88, 16'h1101, 1);
    write_group(102, 64'h888, 16'h1102, 3);
    write_group(103, 64'h20, 16'h1103, 2);
    grant(7, 5000);
    grant(11, 5000);
    grant(5, 1000);
    grant(3, 14);
    wait_returns();
    model.clear_stats();
    idle_garbage = 1;

    note("back-to-back descriptors with credit for one");
    admitted_before = model.stat_admitted;
    for (int i = 0; i < 4; i++) send(make_desc(100, 256, i));
    wait_idle();
    if (model.stat_admitted - admitted_before != 1) fail($sformatf("model admitted %0d of 4, expected 1", model.stat_admitted - admitted_before));

    note("second descriptor 1 to 10 cycles after the first");
    for (int gap = 1; gap <= 10; gap++) begin
      grant(3, 4);
      wait_returns();
      admitted_before = model.stat_admitted;
      send(make_desc(100, 256, gap % 8));
      tick(gap);
      send(make_desc(100, 200, gap % 8));
      wait_idle();
      if (model.stat_admitted - admitted_before != 1) fail($sformatf("gap %0d: model admitted %0d of 2, expected 1", gap, model.stat_admitted - admitted_before));
    end

    note("pruned by an earlier admission");
    grant(3, 4);
    wait_returns();
    pruned_before = model.stat_pruned;
    for (int i = 0; i < 3; i++) send(make_desc(101, 256, i));
    wait_idle();
    if (model.stat_pruned - pruned_before != 2) fail("model did not prune the second and third descriptor");
    for (int i = 0; i < 4; i++) send(make_desc(102, 256, i));
    wait_idle();

    note("depth limit reached by back-to-back descriptors");
    admitted_before = model.stat_admitted;
    for (int i = 0; i < 3; i++) send(make_desc(103, 1024, i));
    wait_idle();
    if (model.stat_admitted - admitted_before != 2) fail("model did not stop at the depth limit");
    push_dequeue(5, 32);
    wait_returns();

    note("return sampled from 3 edges before to 8 edges after the accept");
    for (int i = 0; i < 12; i++) begin
      int o;
      int e;
      longint offset;
      o = i - 3;
      e = 16 + i;
      write_group(110 + i, 64'd1 << e, 16'(i), 1);
      grant(e, 13);
      wait_returns();
      admitted_before = model.stat_admitted;
      if (o >= -1) begin
        send(make_desc(110 + i, 256, 1));
        tick(1 + o);
        push_return(e, 1);
      end else begin
        push_return(e, 1);
        tick(-1 - o);
        send(make_desc(110 + i, 256, 1));
      end
      wait_idle();
      offset = last_crd_edge - last_accept_edge;
      if (offset != o) fail($sformatf("bench: return landed %0d edges from the accept, meant %0d", offset, o));
      if ((model.stat_admitted - admitted_before == 1) != (offset <= 4))
        fail($sformatf("return at accept offset %0d: model admitted %0d", offset, model.stat_admitted - admitted_before));
    end

    note("dequeue sampled from 3 edges before to 8 edges after the accept");
    for (int i = 0; i < 12; i++) begin
      int o;
      int e;
      longint offset;
      o = i - 3;
      e = 28 + i;
      write_group(130 + i, 64'd1 << e, 16'(i), 2);
      grant(e, 200);
      wait_returns();
      send(make_desc(130 + i, 37 * 64, 2));
      wait_idle();
      admitted_before = model.stat_admitted;
      if (o >= -1) begin
        send(make_desc(130 + i, 256, 2));
        tick(1 + o);
        push_dequeue(e, 1);
      end else begin
        push_dequeue(e, 1);
        tick(-1 - o);
        send(make_desc(130 + i, 256, 2));
      end
      wait_idle();
      offset = last_deq_edge - last_accept_edge;
      if (offset != o) fail($sformatf("bench: dequeue landed %0d edges from the accept, meant %0d", offset, o));
      if ((model.stat_admitted - admitted_before == 1) != (offset <= 4))
        fail($sformatf("dequeue at accept offset %0d: model admitted %0d", offset, model.stat_admitted - admitted_before));
    end

    note("dense random traffic on 8 destinations");
    for (int i = 0; i < 16; i++) begin
      write_group(140 + i, random_bitmap(0, 7, urange(1, 5)), 16'(rand32()), urange(1, 4));
      traffic_groups.push_back(140 + i);
    end
    for (int d = 0; d < 8; d++) grant(d, 300);
    wait_returns();
    returns_on = 0;
    length_mode = 3;
    src_idle_pct = 20;
    sink_mode = 2;
    sink_ready_pct = 80;
    src_auto = 1;
    for (int c = 0; c < 2000; c++) begin
      if (crd_queue_dest.size() < 2 && chance(60)) push_return(urange(0, 7), urange(0, 60));
      if (deq_queue_dest.size() < 2 && chance(50)) push_dequeue(urange(0, 7), urange(0, 40));
      tick(1);
    end
    src_idle_pct = 0;
    stop_traffic();
    returns_on = 1;
    audit(1);

    note("credit of every destination on its admission margin");
    credit_margins();

    note("depth of every destination on its admission margin");
    depth_margins();
    audit(1);
  endtask

  // Consecutive pruned packets and reuse of freed pool entries
  task automatic test_prune();
    int z;
    int held [$];
    int middle;
    int pattern [$];
    power_on();
    z = model.num_dest - 1;
    write_profile(1, 0, 16383, 1);
    for (int d = 0; d < 16; d++) grant(d, 4000);
    for (int i = 0; i < 8; i++) begin
      write_group(300 + i, random_bitmap(0, 15, urange(1, 4)) | (64'd1 << z), 16'(rand32()), 1);
      write_group(320 + i, random_bitmap(0, 15, urange(1, 4)), 16'(rand32()), 1);
    end
    wait_returns();
    model.clear_stats();
    length_mode = 1;

    note("five entries held, the middle one freed while pruned packets keep arriving");
    reader_hold = 1;
    for (int i = 0; i < 5; i++) send(make_desc(300 + i, pick_length(), i));
    wait_out_drained();
    for (int e = 0; e < 128; e++) if (model.pool_held[e]) held.push_back(e);
    if (held.size() != 5) fail($sformatf("bench: %0d entries held, expected 5", held.size()));
    middle = held[2];
    note($sformatf("entries in use: %0d %0d %0d %0d %0d, freeing %0d", held[0], held[1], held[2], held[3], held[4], middle));
    for (int i = 0; i < 24; i++) send(make_desc(300 + i % 8, pick_length(), i % 8));
    tick(3);
    read_entry(middle);
    wait_out_drained();
    reader_hold = 0;
    wait_idle();

    note("long runs of pruned packets with a prompt reader");
    reader_delay_min = 1;
    reader_delay_max = 4;
    pattern = '{40, -10, 25, -1, 1, -1, 1, -1, 1, -1, 1, -2, 2, -2, 60, -3, 30, -5, 90};
    foreach (pattern[j]) begin
      int n;
      n = (pattern[j] < 0) ? -pattern[j] : pattern[j];
      for (int i = 0; i < n; i++) send(make_desc(((pattern[j] > 0) ? 300 : 320) + urange(0, 7), pick_length(), urange(0, 7)));
    end
    wait_idle();

    note("two reads of one entry in a row");
    reader_hold = 1;
    for (int i = 0; i < 3; i++) send(make_desc(300 + i, pick_length(), i));
    wait_out_drained();
    held.delete();
    for (int e = 0; e < 128; e++) if (model.pool_held[e]) held.push_back(e);
    read_entry(held[1]);
    read_entry(held[1]);
    tick(20);
    reader_hold = 0;
    wait_idle();

    // Free held entries below the candidates in the cycle before two pool
    // writes in a row (design review finding S1). The pool port serves writes
    // first, so a read waits for a cycle without one, and two pruned packets
    // to each admitted one leave such a cycle before every pair.
    note("pruned pairs between admitted packets, held entries below the free ones read in the gaps");
    for (int d = 0; d < 16; d++) grant(d, 2000);
    wait_returns();
    begin
      int pruned_before;
      int admitted_before;
      pruned_before = model.stat_pruned;
      admitted_before = model.stat_admitted;
      // Hold five entries
      reader_hold = 1;
      for (int i = 0; i < 5; i++) send(make_desc(300 + i, 64, i));
      wait_out_drained();
      held.delete();
      for (int e = 0; e < 128; e++) if (model.pool_held[e]) held.push_back(e);
      if (held.size() != 5) fail($sformatf("bench: %0d entries held, expected 5", held.size()));

      // Send pruned pairs between admitted packets and read the held entries
      for (int i = 0; i < 72; i++) send(make_desc(((i % 3 == 2) ? 320 : 300) + urange(0, 7), 64, urange(0, 7)));
      tick(14);
      for (int r = 0; r < 5; r++) begin
        read_entry(held[(r * 3) % 5]);
        tick(10);
      end
      wait_out_drained();
      if (model.stat_pruned - pruned_before != 53 || model.stat_admitted - admitted_before != 77)
        fail($sformatf("bench: %0d of %0d admitted packets pruned, expected 53 of 77",
                       model.stat_pruned - pruned_before, model.stat_admitted - admitted_before));
      reader_hold = 0;
      wait_idle();
    end

    note("every entry read while free");
    for (int e = 0; e < 128; e++) read_entry(e);
    wait_idle();
    if (model.stat_pruned < 250) fail($sformatf("bench: only %0d pruned packets", model.stat_pruned));
    audit(1);
  endtask

  // Every packet pruned with a slow replication engine
  task automatic test_poolfull();
    int z;
    logic [31:0] value;
    longint low_start;
    power_on();
    z = model.num_dest - 1;
    write_profile(1, 0, 16383, 1);
    for (int d = 0; d < 16; d++) grant(d, 6000);
    for (int i = 0; i < 16; i++) begin
      logic [63:0] bitmap;
      bitmap = (64'd1 << i) | (64'd1 << z);
      if (i % 3 == 0) bitmap[(i + 5) % 16] = 1'b1;
      write_group(400 + i, bitmap, 16'(rand32()), 1);
      traffic_groups.push_back(400 + i);
    end
    wait_returns();
    model.clear_stats();
    in_ready_low_run_max = 0;
    length_mode = 1;
    reader_gap = 12;
    reader_delay_min = 0;
    reader_delay_max = 0;
    src_auto = 1;
    note("pruned traffic against a slow reader");
    tick(800);
    reg_read('h04, value);
    if (value > 16) fail($sformatf("POOL_FREE %0d with the pool expected full", value));
    low_start = in_ready_low_total;
    tick(500);
    if (in_ready_low_total - low_start < 400)
      fail($sformatf("in_ready low for only %0d of 500 cycles with the pool full", in_ready_low_total - low_start));
    note("reader stopped");
    reader_hold = 1;
    in_ready_low_run_max = 0;
    tick(300);
    if (in_ready_low_run_max < 280) fail($sformatf("in_ready not held low with the pool full and no reads (longest %0d cycles)", in_ready_low_run_max));
    reg_check('h04);
    reader_hold = 0;
    note("pruned traffic against a fast reader");
    reader_gap = 0;
    tick(400);
    stop_traffic();
    note($sformatf("accepted %0d pruned %0d dropped %0d", model.stat_accepted, model.stat_pruned, model.stat_dropped));
    if (model.stat_dropped != 0 || model.stat_pruned != model.stat_accepted)
      fail("bench: the pool test expected every packet pruned and none dropped");
    audit(1);
  endtask

  // Write one pool entry with the given injection, holding the reader until a batch is done
  int pool_cases = 0;
  int pool_batch = 0;

  task automatic pool_injected(logic [31:0] check, logic [31:0] data);
    if (pool_batch == 0) begin
      reader_hold = 1;
      reg_write('h0C, 2);
    end
    if (check !== model.inj_check) reg_write('h10, check);
    if (data !== model.inj_data) reg_write('h14, data);
    send(make_desc(520, urange(0, 64), pool_cases % 8));
    wait_out_drained();
    pool_cases++;
    pool_batch++;
    if (pool_batch == 16) pool_release();
  endtask

  task automatic pool_release();
    if (pool_batch == 0) return;
    reg_write('h0C, 0);
    reader_hold = 0;
    wait_idle();
    pool_batch = 0;
  endtask

  // CORR_COUNT against an exact value
  task automatic expect_corr_count(int unsigned want, string after);
    logic [31:0] count;
    reg_read('h08, count);
    if (count !== want) fail($sformatf("CORR_COUNT read %0d after %s, expected %0d", count, after, want));
  endtask

  // Corrected-error count of one lookup and one table read, held through idle cycles
  task automatic corrected_count_idle();
    int g;
    g = 530;
    reg_write('h10, 0);
    reg_write('h14, 32'h40 | 32'(urange(0, 63)));
    reg_write('h0C, 1);
    write_group(g, random_bitmap(0, 7, 3), 16'h5300, 1);
    reg_write('h0C, 0);
    reg_write('h14, 0);
    reg_write('h08, 0);
    expect_corr_count(0, "the clear");

    send(make_desc(g, 64, 0));
    wait_idle(64);
    expect_corr_count(1, "one lookup of a corrected entry");
    tick(200);
    expect_corr_count(1, "200 more idle cycles");

    reg_write('h8C, 32'(g));
    reg_check('h88);
    tick(64);
    expect_corr_count(2, "one table read of the corrected entry");
    tick(200);
    expect_corr_count(2, "200 more idle cycles");
  endtask

  // Write groups under every pair of table check bits, then read and look each up
  task automatic table_check_pairs();
    int groups [$];
    int g;
    g = 540;
    reg_write('h14, 0);
    reg_write('h80, 32'h0000_00A5);
    reg_write('h84, 32'h0);
    reg_write('h88, 32'h1_5400);
    reg_write('h0C, 1);
    for (int i = 0; i < 14; i++) begin
      for (int j = i + 1; j < 14; j++) begin
        if ((i < 8) != (j < 8)) continue;
        reg_write('h10, (32'd1 << i) | (32'd1 << j));
        reg_write('h8C, 32'h8000_0000 | 32'(g));
        groups.push_back(g);
        g++;
      end
    end
    reg_write('h0C, 0);
    reg_write('h10, 0);
    foreach (groups[i]) begin
      reg_write('h8C, 32'(groups[i]));
      reg_check('h88);
      send(make_desc(groups[i], 64, i % 8));
    end
    wait_idle();
  endtask

  // One CORR_COUNT step per access with two faulty words, table and pool
  task automatic corrected_count_per_access();
    int g;
    g = 600;
    reg_write('h08, 0);
    expect_corr_count(0, "the clear");

    // Correct both table words in one lookup, then in one table read
    reg_write('h10, 32'd1 << urange(0, 7));
    reg_write('h14, 32'h2000 | (32'(urange(0, 19)) << 8));
    reg_write('h0C, 1);
    write_group(g, random_bitmap(0, 7, 3), 16'h6000, 1);
    reg_write('h0C, 0);
    send(make_desc(g, 64, 2));
    wait_idle(64);
    expect_corr_count(1, "one lookup with both table words corrected");
    reg_write('h8C, 32'(g));
    reg_check('h88);
    tick(64);
    expect_corr_count(2, "one table read with both table words corrected");

    // Read pool entries with one word corrected and the other uncorrectable
    pool_injected(32'h0300, 32'h40 | 32'(urange(0, 63)));
    pool_release();
    expect_corr_count(3, "a pool read with a corrected bitmap word and an uncorrectable field word");
    pool_injected(32'h0011, 32'h2000 | (32'(urange(0, 26)) << 8));
    pool_release();
    expect_corr_count(4, "a pool read with an uncorrectable bitmap word and a corrected field word");

    // Read a pool entry with both words corrected
    pool_injected(0, 32'h2040 | (32'(urange(0, 26)) << 8) | 32'(urange(0, 63)));
    pool_release();
    expect_corr_count(5, "a pool read with both words corrected");
  endtask

  // Table reads and lookups with one word corrected and the other uncorrectable
  task automatic corrected_beside_uncorrectable();
    int unsigned case_check [4];
    int unsigned case_data [4];
    string case_name [4];
    logic [31:0] fields;
    int first;
    int second;
    int g;

    // Bitmap word corrected, field word uncorrectable
    first = urange(0, 5);
    second = (first + urange(1, 5)) % 6;
    case_check[0] = (32'd1 << (8 + first)) | (32'd1 << (8 + second));
    case_data[0] = 32'h40 | 32'(urange(0, 63));
    case_name[0] = "bitmap data bit corrected, two field check bits";
    case_check[1] = (32'd1 << urange(0, 7)) | (32'd1 << (8 + urange(0, 5)));
    case_data[1] = 32'h2000 | (32'(urange(0, 19)) << 8);
    case_name[1] = "bitmap check bit corrected, a field data bit and a field check bit";

    // Field word corrected, bitmap word uncorrectable
    first = urange(0, 7);
    second = (first + urange(1, 7)) % 8;
    case_check[2] = (32'd1 << first) | (32'd1 << second);
    case_data[2] = 32'h2000 | (32'(urange(0, 19)) << 8);
    case_name[2] = "field data bit corrected, two bitmap check bits";
    case_check[3] = (32'd1 << urange(0, 7)) | (32'd1 << (8 + urange(0, 5)));
    case_data[3] = 32'h40 | 32'(urange(0, 63));
    case_name[3] = "field check bit corrected, a bitmap data bit and a bitmap check bit";

    reg_write('h08, 0);
    expect_corr_count(0, "the clear");
    for (int c = 0; c < 4; c++) begin
      g = 610 + c;
      note($sformatf("group %0d: %s (INJ_CHECK 0x%04h, INJ_DATA 0x%04h)", g, case_name[c], case_check[c], case_data[c]));
      reg_write('h10, case_check[c]);
      reg_write('h14, case_data[c]);
      reg_write('h0C, 1);
      write_group(g, random_bitmap(0, 7, 3), 16'h6100 + 16'(c), 1);
      reg_write('h0C, 0);

      reg_write('h8C, 32'(g));
      reg_read('h88, fields);
      note($sformatf("table read: TBL_FIELDS 0x%08h, corrected %0d, uncorrectable %0d", fields, fields[24], fields[25]));
      tick(64);
      expect_corr_count(2 * c + 1, $sformatf("the table read of group %0d", g));

      send(make_desc(g, 64, c));
      wait_idle(64);
      expect_corr_count(2 * c + 2, $sformatf("the lookup of group %0d", g));
    end
    reg_write('h10, 0);
    reg_write('h14, 0);
  endtask

  // ECC through the injection registers, table and pool
  task automatic test_ecc();
    int unsigned table_check [13];
    int unsigned table_data [13];
    int unsigned pool_check [11];
    int unsigned pool_data [11];
    int unsigned pool_ctrl [11];
    int z;
    int responses_before;
    table_check = '{32'h0000, 32'h0000, 32'h0000, 32'h0008, 32'h0000, 32'h0000, 32'h2000,
                    32'h4000, 32'h0001, 32'h0003, 32'h0100, 32'h0600, 32'h6000};
    table_data = '{32'h0000, 32'h0045, 32'h007F, 32'h0000, 32'h2300, 32'h3300, 32'h0000,
                   32'h0000, 32'h0049, 32'h0000, 32'h2200, 32'h0000, 32'h0000};
    pool_check = '{32'h0000, 32'h0080, 32'h0000, 32'h0000, 32'h4000, 32'h0004, 32'h4100,
                   32'h0030, 32'h0400, 32'h0000, 32'h0003};
    pool_data = '{32'h0040, 32'h0000, 32'h2400, 32'h3A00, 32'h0000, 32'h0041, 32'h0000,
                  32'h0000, 32'h2000, 32'h0000, 32'h0040};
    pool_ctrl = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1};
    power_on();
    z = model.num_dest - 1;
    write_profile(1, 0, 16383, 1);
    for (int d = 0; d < 8; d++) grant(d, 4000);

    note("one corrected entry looked up and read, then idle");
    corrected_count_idle();

    note("table words written with injected errors");
    for (int c = 0; c < 13; c++) begin
      reg_write('h10, table_check[c]);
      reg_write('h14, table_data[c]);
      reg_write('h0C, 1);
      write_group(500 + c, random_bitmap(0, 7, urange(2, 4)), 16'(rand32()), 1);
      reg_write('h0C, 0);
      reg_check('h0C);
      reg_check('h10);
      reg_check('h14);
      read_group(500 + c);
    end
    reg_check('h08);
    wait_returns();

    note("lookups of corrected and uncorrectable entries");
    model.clear_stats();
    length_mode = 1;
    for (int c = 0; c < 13; c++) for (int i = 0; i < 6; i++) send(make_desc(500 + c, pick_length(), (c + i) % 8));
    wait_idle();
    audit(0);

    note("corrected-error counter cleared, corrupted group rewritten");
    reg_write('h08, 32'h1234);
    reg_check('h08);
    write_group(508, 64'h3, 16'h5080, 1);
    read_group(508);
    for (int i = 0; i < 4; i++) send(make_desc(508, 64, i));
    wait_idle();

    note("pool words written with injected errors");
    write_group(520, 64'h7 | (64'd1 << z), 16'h5200, 1);
    for (int c = 0; c < 11; c++) begin
      reader_hold = 1;
      reg_write('h10, pool_check[c]);
      reg_write('h14, pool_data[c]);
      reg_write('h0C, pool_ctrl[c]);
      send(make_desc(520, 64, c % 8));
      send(make_desc(520, 128, (c + 3) % 8));
      wait_out_drained();
      reg_write('h0C, 0);
      reader_hold = 0;
      wait_idle();
    end
    if (model.stat_pruned < 22) fail("bench: pool cases were not pruned");

    note("pool words with one and two inverted check bits, every pair");
    pool_cases = 0;
    responses_before = model.stat_responses;
    for (int i = 0; i < 15; i++) pool_injected(32'd1 << i, 0);
    for (int i = 0; i < 8; i++) for (int j = i + 1; j < 8; j++) pool_injected((32'd1 << i) | (32'd1 << j), 0);
    for (int i = 8; i < 15; i++) for (int j = i + 1; j < 15; j++) pool_injected((32'd1 << i) | (32'd1 << j), 0);

    note("pool words with a data bit and a check bit inverted");
    for (int i = 0; i < 8; i++) pool_injected(32'd1 << i, 32'h40 | 32'(urange(0, 63)));
    for (int i = 8; i < 15; i++) pool_injected(32'd1 << i, 32'h2000 | (32'(urange(0, 26)) << 8));
    pool_release();
    if (model.stat_responses - responses_before != pool_cases) fail("bench: pool cases were not all read back");

    note("table words with two inverted check bits, every pair");
    table_check_pairs();

    note("both words of one access in error, one count each");
    corrected_count_per_access();

    note("one table word corrected and the other uncorrectable");
    corrected_beside_uncorrectable();
    audit(1);
  endtask

  // Both DEQ_ERR words against an exact value
  task automatic expect_deq_errors(logic [63:0] want, string after);
    logic [31:0] low;
    logic [31:0] high;
    reg_read('h18, low);
    reg_read('h1C, high);
    if ({high, low} !== want)
      fail($sformatf("DEQ_ERR read %h after %s, expected %h", {high, low}, after, want));
  endtask

  // Dequeue larger than the depth on every destination, alone and with a charge at the same edge
  task automatic dequeue_overruns();
    int n;
    int cost [64];
    int sum;
    logic [31:0] value;
    n = model.num_dest;
    write_group(608, every_destination(), 16'h6008, 4);
    for (int d = 0; d < n; d++) grant(d, 400);
    wait_returns();

    note("every depth to d % 4");
    send(make_desc(608, 3 * 64, 0));
    wait_idle(4);
    for (int d = 0; d < n; d++) dequeue_in_parts(d, model.depth[d] - d % 4);
    wait_returns();
    for (int d = 0; d < n; d++)
      if (model.depth[d] != d % 4) fail($sformatf("bench: depth of destination %0d left at %0d, planned %0d", d, model.depth[d], d % 4));
    expect_deq_errors('0, "exact dequeues");

    note("dequeue larger than depth on every destination");
    for (int d = 0; d < n; d++) push_dequeue(d, model.depth[d] + urange(1, 511 - model.depth[d]));
    wait_returns();
    expect_deq_errors(every_destination(), "a dequeue larger than the depth on every destination");
    for (int d = 0; d < n; d++) begin
      reg_read('h500 + 4 * d, value);
      if (value !== '0) fail($sformatf("DEPTH[%0d] read %0d after a dequeue larger than its depth, expected 0", d, value));
    end
    reg_write('h18, 32'hFFFF_FFFF);
    reg_write('h1C, 32'hFFFF_FFFF);
    expect_deq_errors('0, "the clear");

    // Each dequeue is sampled 6 edges after its accept, so that it is applied at the edge of the charge
    note("dequeue larger than depth at the edge of a charge, every destination");
    for (int d = 0; d < n; d++) begin
      cost[d] = urange(1, 4);
      send_with_update(make_desc(608, length_of_cost(cost[d]), d % 8), 0, d, model.depth[d] + urange(1, 300), 6);
      wait_idle(4);
      if (last_deq_edge - last_accept_edge != 6)
        fail($sformatf("bench: dequeue landed %0d edges from the accept, meant 6", last_deq_edge - last_accept_edge));
      if (model.depth[d] != cost[d])
        fail($sformatf("bench: depth of destination %0d left at %0d, planned the charge %0d", d, model.depth[d], cost[d]));
    end
    expect_deq_errors(every_destination(), "a dequeue larger than the depth with a charge");
    sum = 0;
    for (int d = n - 1; d >= 0; d--) begin
      sum += cost[d];
      reg_read('h500 + 4 * d, value);
      if (value !== 32'(sum))
        fail($sformatf("DEPTH[%0d] read %0d after an overrun met a charge of %0d and later charges, expected %0d", d, value, cost[d], sum));
    end
    reg_write('h18, 32'hFFFF_FFFF);
    reg_write('h1C, 32'hFFFF_FFFF);
    expect_deq_errors('0, "the clear");
  endtask

  // Counter extremes: saturation, wide sums, sticky dequeue error
  task automatic test_extremes();
    int admitted_before;
    power_on();
    write_profile(1, 65435, 16383, 1);
    write_profile(2, 65535, 16383, 1);
    write_profile(3, 0, 100, 1);
    write_profile(4, 0, 16383, 1);
    write_profile(5, 100, 300, 1);
    write_group(600, 64'd1 << 5, 16'h6000, 1);
    write_group(601, 64'd1 << 6, 16'h6001, 2);
    write_group(602, 64'd1 << 7, 16'h6002, 3);
    write_group(603, 64'd1 << 8, 16'h6003, 5);
    write_group(604, 64'd1 << 9, 16'h6004, 4);
    write_group(606, (64'd1 << 40) | (64'd1 << 41), 16'h6006, 4);
    model.clear_stats();

    note("credit saturates at 65535");
    for (int i = 0; i < 140; i++) push_return(5, 511);
    push_return(5, 0);
    for (int i = 0; i < 140; i++) push_return(6, 511);
    grant(7, 5000);
    grant(8, 150);
    grant(9, 20000);
    grant(40, 100);
    grant(41, 100);
    wait_returns();
    reg_check('h400 + 4 * 5);
    reg_check('h400 + 4 * 6);

    note("saturated credit with a return in flight, k + F above 65535");
    admitted_before = model.stat_admitted;
    for (int o = 2; o <= 6; o += 2) begin
      send(make_desc(600, 200 * 64, 1));
      tick(1 + o);
      push_return(5, 200);
      wait_idle();
    end
    if (model.stat_admitted != admitted_before) fail("model admitted a packet that saturated credit can't pay for");
    write_profile(1, 65335, 16383, 1);
    send(make_desc(600, 200 * 64, 1));
    wait_idle();
    if (model.stat_admitted != admitted_before + 1) fail("model refused k + F equal to the saturated credit");
    reg_check('h400 + 4 * 5);

    note("F = 65535 with k = 256 and k = 1");
    send(make_desc(601, 16383, 2));
    send(make_desc(601, 0, 3));
    send(make_desc(601, 16384 - 64, 4));
    wait_idle();
    if (model.stat_admitted != admitted_before + 1) fail("model admitted against F = 65535");

    note("depth limit below the cost");
    send(make_desc(602, 16383, 2));
    send(make_desc(602, 101 * 64, 2));
    send(make_desc(602, 100 * 64, 2));
    send(make_desc(602, 1, 2));
    wait_idle();
    if (model.stat_admitted != admitted_before + 2) fail("model limit check is off");
    push_dequeue(7, 100);
    wait_returns();
    send(make_desc(602, 1, 2));
    wait_idle();

    note("credit and depth on their bounds");
    send(make_desc(603, 50 * 64, 5));
    send(make_desc(603, 64, 5));
    wait_idle();
    grant(8, 51);
    wait_returns();
    send(make_desc(603, 51 * 64, 5));
    wait_idle();
    grant(8, 500);
    wait_returns();
    send(make_desc(603, 199 * 64, 5));
    send(make_desc(603, 64, 5));
    wait_idle();
    reg_check('h400 + 4 * 8);
    reg_check('h500 + 4 * 8);

    note("depth to 16383");
    for (int i = 0; i < 64; i++) send(make_desc(604, 16383, 6));
    send(make_desc(604, 255 * 64, 6));
    send(make_desc(604, 64, 6));
    wait_idle();
    reg_check('h500 + 4 * 9);
    reg_check('h400 + 4 * 9);
    for (int i = 0; i < 33; i++) push_dequeue(9, 511);
    wait_returns();
    reg_check('h500 + 4 * 9);

    note("dequeue larger than depth");
    push_dequeue(10, 5);
    push_dequeue(11, 0);
    wait_returns();
    reg_check('h18);
    reg_write('h18, 32'h8);
    reg_check('h18);
    reg_write('h18, 32'h400);
    reg_check('h18);
    send(make_desc(606, 3 * 64, 1));
    wait_idle();
    push_dequeue(40, 4);
    push_dequeue(41, 3);
    wait_returns();
    reg_check('h1C);
    reg_write('h1C, 32'hFFFF_FFFF);
    reg_check('h1C);
    reg_write('h18, 32'hFFFF_FFFF);
    reg_check('h18);
    dequeue_overruns();

    if (model.num_dest < 64) begin
      note("destinations at and above NUM_DEST");
      push_dequeue(63, 5);
      push_dequeue(model.num_dest, 9);
      push_return(model.num_dest, 100);
      push_return(model.num_dest - 1, 100);
      wait_returns();
      reg_check('h18);
      reg_check('h1C);
      write_group(607, (64'd1 << model.num_dest) | 64'h2, 16'h6007, 4);
      grant(1, 100);
      wait_returns();
      send(make_desc(607, 64, 3));
      wait_idle();
    end
    audit(1);
  endtask

  // Register access over AHB, alone and during traffic
  task automatic test_ahb();
    int rw [6];
    int unmapped [14];
    logic [31:0] data;
    int resp;
    longint first_edge;
    longint last_edge;
    longint low_start;
    longint slot_start;
    int table_cmds;
    int saved_groups [$];
    rw = '{'h0C, 'h10, 'h14, 'h80, 'h84, 'h88};
    unmapped = '{'h20, 'h24, 'h3C, 'h90, 'hFC, 'h10C, 'h1FC, 'h200, 'h300, 'h3FC, 'h600, 'h7FC, 'h8000, 'hFFFC};
    power_on();

    note("reset values");
    for (int a = 0; a <= 'h1C; a += 4) reg_check(a);
    for (int a = 'h40; a <= 'h88; a += 4) reg_check(a);
    for (int p = 0; p < 16; p++) for (int f = 0; f < 3; f++) reg_check('h100 + 16 * p + 4 * f);
    for (int d = 0; d < model.num_dest; d += 7) begin
      reg_check('h400 + 4 * d);
      reg_check('h500 + 4 * d);
    end

    note("write and read back");
    foreach (rw[i]) begin
      reg_write(rw[i], 32'hFFFF_FFFF);
      reg_check(rw[i]);
      reg_write(rw[i], rand32());
      reg_check(rw[i]);
      reg_write(rw[i], 0);
      reg_check(rw[i]);
    end
    for (int p = 0; p < 16; p++) begin
      for (int f = 0; f < 3; f++) reg_write('h100 + 16 * p + 4 * f, (p == 3) ? 32'hFFFF_FFFF : rand32());
      for (int f = 0; f < 3; f++) reg_check('h100 + 16 * p + 4 * f);
    end
    reg_write('h00, 32'h1234_5678);
    reg_write('h04, 32'h0);
    reg_write('h400, 32'h5555);
    reg_write('h504, 32'h5555);
    reg_check('h00);
    reg_check('h04);
    reg_check('h400);
    reg_check('h504);

    note("unmapped addresses, bad sizes and unaligned addresses");
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 0, WORD, NONSEQ);
      expect_error(unmapped[i], 1, WORD, NONSEQ);
    end
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      expect_error('h100, 1, 3'(s), NONSEQ);
      expect_error('h000, 0, 3'(s), NONSEQ);
    end
    expect_error('h101, 1, WORD, NONSEQ);
    expect_error('h102, 1, WORD, NONSEQ);
    expect_error('h103, 0, WORD, NONSEQ);
    expect_error('h002, 0, WORD, SEQ);
    reg_check('h100);
    reg_check('h104);

    note("IDLE, BUSY and SEQ transfers");
    ahb_access('h100, 1, 32'h0, WORD, IDLE, 0, data, resp, first_edge, last_edge);
    if (resp != OKAY) fail("IDLE transfer not answered OKAY");
    ahb_access('h100, 0, 32'h0, WORD, BUSY, 0, data, resp, first_edge, last_edge);
    if (resp != OKAY) fail("BUSY transfer not answered OKAY");
    reg_check('h100);
    ahb_access('h104, 1, 32'h155, WORD, SEQ, 0, data, resp, first_edge, last_edge);
    if (resp != OKAY) fail("SEQ write not served");
    else model.reg_write('h104, 32'h155);
    ahb_access('h104, 0, 32'h0, WORD, SEQ, 0, data, resp, first_edge, last_edge);
    if (resp != OKAY) fail("SEQ read not served");
    else model.reg_read_check('h104, data, first_edge, last_edge);

    note("pipelined transfers and a transfer with ahb_hsel low");
    ahb_pair('h100 + 16 * 9, 1, 32'h0BEE, 'h100 + 16 * 9, 0, 0);
    ahb_pair('h00, 0, 0, 'h04, 0, 0);
    ahb_pair('h14, 1, 32'h2A15, 'h10, 1, 32'h1F0F);
    ahb_pair('h10, 0, 0, 'h14, 0, 0);
    ahb_pair('h88, 1, 32'h3_1234, 'h104 + 16 * 9, 1, 32'h0123);
    ahb_pair('h88, 0, 0, 'h104 + 16 * 9, 0, 0);
    ahb_deselected('h100 + 16 * 9, 1, 32'h5555);
    ahb_deselected('h100 + 16 * 9, 0, 0);
    reg_check('h100 + 16 * 9);
    reg_write('h10, 0);
    reg_write('h14, 0);

    note("traffic with accesses in between");
    write_profile(1, 16, 3000, 1);
    write_profile(2, 64, 2000, 2);
    for (int d = 0; d < model.num_dest; d++) begin
      grant(d, 800);
      egress_rate[d] = urange(150, 400);
    end
    for (int i = 0; i < 16; i++) begin
      write_group(700 + i, random_bitmap(0, model.num_dest - 1, urange(2, 8)), 16'(rand32()), urange(1, 2));
      traffic_groups.push_back(700 + i);
    end
    write_group(0, random_bitmap(0, model.num_dest - 1, 3), 16'hFFFF, 1);
    write_group(2047, random_bitmap(0, model.num_dest - 1, 5), 16'h0001, 2);
    read_group(0);
    read_group(2047);
    traffic_groups.push_back(0);
    traffic_groups.push_back(2047);
    wait_returns();
    model.clear_stats();
    egress_on = 1;
    reader_delay_min = 1;
    reader_delay_max = 5;
    length_mode = 0;
    src_auto = 1;
    tick(200);
    low_start = in_ready_low_total;
    slot_start = table_slot_total;
    table_cmds = 0;
    idle_garbage = 1;
    for (int r = 0; r < 3; r++) begin
      // leave gaps with garbage on the idle inputs in the later rounds
      src_idle_pct = 30 * r;
      for (int i = 0; i < 8; i++) begin
        int d;
        d = urange(0, model.num_dest - 1);
        reg_check('h400 + 4 * d);
        reg_check('h500 + 4 * d);
      end
      reg_check('h04);
      reg_check('h08);
      reg_check('h18);
      reg_check('h1C);
      reg_check('h40 + 4 * urange(0, 7));
      read_group(traffic_groups[urange(0, 17)]);
      write_group(720 + r, random_bitmap(0, model.num_dest - 1, urange(2, 8)), 16'(rand32()), 5 + r);
      read_group(720 + r);
      write_profile(5 + r, urange(0, 100), urange(1000, 3000), 1);
      reg_check('h100 + 16 * (5 + r));
      // rewrite a group while every descriptor goes to it, so both sides of the slot are seen
      saved_groups = traffic_groups;
      traffic_groups = '{700 + r};
      write_group(700 + r, random_bitmap(0, model.num_dest - 1, urange(2, 8)), 16'(rand32()), 1);
      traffic_groups = saved_groups;
      table_cmds += 4;
      expect_error('h20, 0, WORD, NONSEQ);
      expect_error('h404, 1, 3'b001, NONSEQ);
    end
    if (in_ready_low_total - low_start != longint'(table_cmds) || table_slot_total - slot_start != longint'(table_cmds))
      fail($sformatf("in_ready low for %0d cycles and %0d table slots for %0d table accesses",
                     in_ready_low_total - low_start, table_slot_total - slot_start, table_cmds));
    src_idle_pct = 0;
    for (int r = 0; r < 3; r++) traffic_groups.push_back(720 + r);
    tick(400);
    stop_traffic();
    audit(1);

    counter_clears();
  endtask

  // Set every drop counter, the corrected count and dequeue errors, then clear each by its own write
  task automatic counter_clears();
    logic [31:0] mask;
    note("every drop reason and class, a corrected lookup and dequeue errors");
    write_profile(8, 0, 16383, 60);
    write_group(740, 64'h3, 16'h7400, 8);
    reg_write('h10, 32'h0081);
    reg_write('h0C, 1);
    write_group(741, 64'h3, 16'h7410, 1);
    reg_write('h10, 32'h0);
    reg_write('h14, 32'h0045);
    write_group(742, 64'h3, 16'h7420, 1);
    reg_write('h0C, 0);
    reg_write('h14, 0);
    for (int tc = 0; tc < 8; tc++) begin
      send(make_desc(740, 64, tc));
      send(make_desc(741, 64, tc));
      send(make_desc(742, 64, tc));
    end
    wait_idle();
    for (int d = 0; d < model.num_dest; d++) if (model.depth[d] < 511) push_dequeue(d, urange(model.depth[d] + 1, 511));
    wait_returns();
    audit(0);
    for (int i = 0; i < 16; i++) if (model.drop_count[i] == 0) fail($sformatf("bench: DROP[%0d] is zero before its clear", i));
    if (model.corr_count == 0 || model.deq_error[31:0] == 0 || model.deq_error[63:32] == 0)
      fail("bench: CORR_COUNT or a DEQ_ERR word is zero before its clear");

    note("drop counters cleared one at a time");
    for (int i = 0; i < 16; i++) begin
      int address;
      address = 'h40 + 4 * ((7 * i + 3) % 16);
      reg_write(address, (i % 3 == 0) ? 32'h0 : (i % 3 == 1) ? 32'hFFFF_FFFF : rand32());
      reg_check(address);
      reg_check('h40 + 4 * ((7 * i + 10) % 16));
    end

    note("corrected count and dequeue errors cleared");
    reg_write('h08, rand32());
    reg_check('h08);
    reg_write('h18, 0);
    reg_write('h1C, 0);
    reg_check('h18);
    reg_check('h1C);
    mask = rand32();
    reg_write('h18, mask);
    reg_check('h18);
    reg_write('h18, ~mask);
    reg_check('h18);
    mask = rand32();
    reg_write('h1C, mask);
    reg_check('h1C);
    reg_write('h1C, ~mask);
    reg_check('h1C);
    audit(0);
    if (model.corr_count != 0 || model.deq_error != 0) fail("bench: a counter is still set after its clear");
    for (int i = 0; i < 16; i++) if (model.drop_count[i] != 0) fail($sformatf("bench: DROP[%0d] still set after its clear", i));
  endtask

  // Core reset alone in mid-traffic, the link partners reset with it
  task automatic test_core_reset();
    logic [31:0] data;
    int resp;
    longint first_edge;
    longint last_edge;
    int z;
    power_on();
    z = model.num_dest - 1;
    for (int i = 0; i < 20; i++) begin
      logic [63:0] bitmap;
      bitmap = random_bitmap(0, z - 1, urange(2, 6));
      if (i % 3 == 0) bitmap[z] = 1'b1;
      write_group(800 + i, bitmap, 16'(rand32()), 1);
      traffic_groups.push_back(800 + i);
    end
    for (int cycle = 0; cycle < 3; cycle++) begin
      write_profile(1, 16, 3000, 1);
      for (int d = 0; d < z; d++) begin
        grant(d, 700);
        egress_rate[d] = urange(150, 400);
      end
      wait_returns();
      egress_on = 1;
      reader_delay_min = 2;
      reader_delay_max = 30;
      reader_hold = (cycle == 2);
      length_mode = 0;
      src_auto = 1;
      note($sformatf("traffic before core reset %0d", cycle));
      tick(500 + 37 * cycle);
      if (cycle == 2 && model.held_count() < 10) fail("bench: too few pool entries held before the reset");

      note("core reset");
      core_rst_n = 1'b0;
      tick(3 + 2 * cycle);
      core_rst_n = 1'b1;
      if (cycle != 1) begin
        // valids in the first cycle after the pin rises; nothing may be taken before the readies
        src_queue.push_back(make_desc(800, 64, 5));
        src_present = 1;
        push_return(2, 100);
        push_dequeue(3, 7);
        crd_early = 1;
        deq_early = 1;
        reader_present = 1;
        reader_idx = 5;
        tick(20);
        crd_early = 0;
        deq_early = 0;
      end else begin
        // valids in the first cycle that each ready allows, and an access in the first fabric cycle
        src_wait_ready = 1;
        reader_wait_ready = 1;
        src_queue.push_back(make_desc(801, 64, 6));
        src_present = 1;
        push_return(4, 50);
        push_dequeue(4, 1);
        reader_present = 1;
        reader_idx = 9;
        ahb_access('h0, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
        if (resp == OKAY && data !== {16'h4D43, 8'(model.num_dest), 8'h01}) fail($sformatf("ID read 0x%08h right after reset", data));
        tick(20);
        src_wait_ready = 0;
        reader_wait_ready = 0;
      end
      fab_tick(8);
      reg_check('h100);
      reg_check('h104);
      reg_check('h04);
      reg_check('h18);
      reg_check('h40 + 4 * 5);
      reg_check('h40 + 4 * 6);
      reg_check('h400 + 4 * 2);
      reg_check('h400 + 4 * 4);
      reg_check('h500 + 4 * 4);
      read_group(800);
    end
    write_profile(1, 16, 3000, 1);
    for (int d = 0; d < z; d++) grant(d, 700);
    wait_returns();
    egress_on = 1;
    reader_hold = 0;
    src_auto = 1;
    note("traffic after the resets");
    tick(500);
    stop_traffic();
    audit(1);
  endtask

  // Short core reset pulses during and just before AHB accesses
  task automatic test_short_reset();
    real widths [6];
    int offsets [6];
    logic [31:0] data;
    int resp;
    longint first_edge;
    longint last_edge;
    real pulse_time;
    int met;
    widths = '{0.4, 1.3, 1.9, 0.7, 1.5, 1.1};
    offsets = '{0, 1, 2, 3, 5, 1};
    met = 0;
    power_on();
    write_group(900, 64'h2, 16'h9000, 1);
    for (int i = 0; i < 6; i++) begin
      write_profile(1, 'h1111, 'h0222, 'h33);
      grant(1, 100);
      wait_returns();
      src_queue.push_back(make_desc(900, 64, i));
      note($sformatf("pulse of %0.1f ns during an access", widths[i]));
      fork
        ahb_access('h100, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
        begin
          fab_tick(1 + offsets[i]);
          #(0.37 * real'(i));
          pulse_time = $realtime;
          core_rst_n = 1'b0;
          #(widths[i]);
          core_rst_n = 1'b1;
        end
      join
      note($sformatf("access ended %s %0.2f ns after the pulse started", (resp == OKAY) ? "OKAY" : "ERROR", access_end_time - pulse_time));
      if (access_end_time > pulse_time) begin
        met++;
        if (resp == OKAY) begin
          if (access_end_time > pulse_time + 4.0 * 2.0 * fab_half_ns)
            fail($sformatf("access that met a core reset ended OKAY %0.2f ns after it", access_end_time - pulse_time));
          else if (data !== 32'h1111 && data !== 32'h0)
            fail($sformatf("access that met a core reset read 0x%08h", data));
        end
      end else if (resp != OKAY || data !== 32'h1111) begin
        fail($sformatf("access before the pulse ended %0d with 0x%08h", resp, data));
      end

      note("pulse while idle, access in the first fabric cycle after it");
      fab_tick(10);
      write_profile(1, 'h2222, 'h0333, 'h44);
      fab_tick(1);
      #(0.2 * real'(i));
      core_rst_n = 1'b0;
      #(widths[i]);
      core_rst_n = 1'b1;
      ahb_access('h104, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
      note($sformatf("first access after the pulse ended %s", (resp == OKAY) ? "OKAY" : "ERROR"));
      if (resp == OKAY && data !== 32'h0) fail($sformatf("access right after a core reset read 0x%08h, expected 0 or ERROR", data));
      fab_tick(6);
      reg_check('h104);
      reg_check('h00);
    end
    if (met < 5) fail($sformatf("bench: only %0d pulses met an access", met));
    write_profile(1, 0, 16383, 1);
    grant(1, 100);
    wait_returns();
    for (int i = 0; i < 8; i++) send(make_desc(900, 64, i));
    wait_idle();
    audit(0);
  endtask

  // Fabric reset alone during accesses, traffic running
  task automatic test_fab_reset();
    logic [31:0] data;
    int resp;
    longint first_edge;
    longint last_edge;
    int aborted;
    logic [31:0] old_inj;
    logic [31:0] new_inj;
    aborted = 0;
    power_on();
    write_profile(1, 16, 3000, 1);
    write_profile(2, 64, 2000, 2);
    for (int d = 0; d < model.num_dest; d++) begin
      grant(d, 800);
      egress_rate[d] = urange(150, 400);
    end
    for (int i = 0; i < 16; i++) begin
      write_group(1000 + i, random_bitmap(0, model.num_dest - 1, urange(2, 8)), 16'(rand32()), urange(1, 2));
      traffic_groups.push_back(1000 + i);
    end
    reg_write('h100 + 16 * 5, 32'h1234);
    reg_write('h104 + 16 * 6, 32'h0777);
    reg_write('h14, 32'h0105);
    wait_returns();
    model.clear_stats();
    egress_on = 1;
    reader_delay_min = 1;
    reader_delay_max = 5;
    length_mode = 0;
    src_auto = 1;
    tick(200);

    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < 5; kind++) begin
        int offset;
        offset = 1 + (round + kind) % 5;
        note($sformatf("fabric reset, case %0d, %0d fabric cycles into the access", kind, offset));
        old_inj = model.inj_data;
        new_inj = (kind == 2) ? 32'(rand32()) & 32'h3F7F : old_inj;
        fork
          begin
            if (kind == 0) ahb_access('h8C, 1, 32'(traffic_groups[round]), WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
            else if (kind == 1) ahb_access('h104 + 16 * 6, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
            else if (kind == 2) ahb_access('h14, 1, new_inj, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
            else if (kind == 3) resp = ABORTED;
            else ahb_access('h400 + 4 * round, 0, '0, WORD, NONSEQ, 0, data, resp, first_edge, last_edge);
          end
          begin
            fab_tick(offset);
            fab_rst_n = 1'b0;
          end
        join
        if (kind != 3 && resp == ABORTED) aborted++;
        if (kind != 3) note((resp == ABORTED) ? "access cut by the reset" : "access ended before the reset");
        if (kind == 0) begin
          model.tbl_lo_mask = '0;
          model.tbl_hi_mask = '0;
          model.tbl_fields_mask = '0;
        end
        if (kind == 2 && resp == OKAY) model.reg_write('h14, new_inj);
        fab_tick(2 + round % 2);

        // the first access is driven in the first fabric cycle after the release
        fab_rst_n = 1'b1;
        if (kind == 3) begin
          ahb_access('h108 + 16 * 7, 1, 32'h21 + round, WORD, NONSEQ, 1, data, resp, first_edge, last_edge);
          if (resp != OKAY) fail("write right after a fabric reset not served");
          else model.reg_write('h108 + 16 * 7, 32'h21 + round);
        end else if (kind == 4) begin
          ahb_access('h500 + 4 * round, 0, '0, WORD, NONSEQ, 1, data, resp, first_edge, last_edge);
          if (resp != OKAY) fail("read right after a fabric reset not served");
          else model.reg_read_check('h500 + 4 * round, data, first_edge, last_edge);
        end else if (kind == 2) begin
          ahb_access('h14, 0, '0, WORD, NONSEQ, 1, data, resp, first_edge, last_edge);
          if (resp != OKAY) fail("read right after a fabric reset not served");
          else if (data !== old_inj && data !== new_inj)
            fail($sformatf("INJ_DATA 0x%08h after a write cut by a fabric reset, expected 0x%08h or 0x%08h", data, old_inj, new_inj));
          else model.reg_write('h14, data);
        end else begin
          ahb_access('h100 + 16 * 5, 0, '0, WORD, NONSEQ, 1, data, resp, first_edge, last_edge);
          if (resp != OKAY || data !== 32'h1234)
            fail($sformatf("read right after a fabric reset ended %0d with 0x%08h, expected OKAY with 0x1234", resp, data));
        end
        if (access_end_fab_edge - fab_release_edge < 16)
          fail($sformatf("first access after a fabric reset ended %0d fabric cycles after the release", access_end_fab_edge - fab_release_edge));
        reg_check('h108 + 16 * 7);
      end
    end
    if (aborted < 12) fail($sformatf("bench: only %0d fabric resets met an access", aborted));
    reg_write('h80, rand32());
    reg_write('h84, rand32());
    reg_write('h88, rand32());
    reg_check('h80);
    reg_check('h84);
    reg_check('h88);
    reg_check('h14);
    stop_traffic();
    audit(1);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 50.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
    finish_bench();
  end

  // Each run in its own process, which keeps the generated code of each small
  bit test_done = 0;
  bit test_chosen = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int d = 0; d < 64; d++) egress_rate[d] = 0;
    $display("test %s, core period %0.3f ns", test_name, period_ns);
    test_chosen = 1;
    case (test_name)
      "workload", "backpressure", "loop", "prune", "poolfull", "ecc", "extremes", "ahb",
      "core_reset", "short_reset", "fab_reset": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    wait (test_done);
    report_stats();
    if (model.latency_samples != 0) $display("FIGURE latency_cycles %0d", model.max_latency);
    finish_bench();
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "loop") begin
      test_loop();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "prune") begin
      test_prune();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "poolfull") begin
      test_poolfull();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "ecc") begin
      test_ecc();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "extremes") begin
      test_extremes();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "short_reset") begin
      test_short_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      test_done = 1;
    end
  end

endmodule
