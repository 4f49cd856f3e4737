// Multicast admission stage

`default_nettype none

module mca #(
  parameter int NUM_DEST = 48
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  // Descriptor in
  input  logic        in_valid,
  input  logic [63:0] in_desc,
  output logic        in_ready,
  // Descriptor out
  output logic        out_valid,
  output logic [63:0] out_desc,
  output logic [63:0] out_bitmap,
  output logic [15:0] out_ptr,
  input  logic        out_ready,
  // Pool link
  input  logic        pool_req_valid,
  input  logic [6:0]  pool_req_idx,
  output logic        pool_req_ready,
  output logic        pool_rsp_valid,
  output logic [63:0] pool_rsp_bitmap,
  output logic [10:0] pool_rsp_group,
  output logic [15:0] pool_rsp_ptr,
  output logic        pool_rsp_err,
  // Credit return and dequeue
  input  logic        crd_valid,
  input  logic [5:0]  crd_dest,
  input  logic [8:0]  crd_amount,
  output logic        crd_ready,
  input  logic        deq_valid,
  input  logic [5:0]  deq_dest,
  input  logic [8:0]  deq_amount,
  output logic        deq_ready,
  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  // Scan
  input  logic        scan_en,
  // The chains are stitched after placement and reach these pins then.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int GROUPS = (NUM_DEST + 3) / 4;

  // Size the output queue at the latency plus two, the head register included
  localparam int QUEUE_SLOTS = 11;

  // Pipeline registers are named after the stage that reads them, so the
  // s5_* registers are loaded at the end of S4.

  // Synchronize the resets
  logic core_rst_n_sync;
  logic core_rst;
  logic fab_rst_n_sync;
  logic fab_rst;
  logic core_rst_n_fab;
  logic core_down;

  mca_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;

  mca_rst_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_pin_n (fab_rst_n),
    .rst_n     (fab_rst_n_sync)
  );

  assign fab_rst = ~fab_rst_n_sync;

  // Give the fabric its view of the core reset. Two more flops after the
  // synchronizer keep the asynchronous edge away from every fabric register.
  mca_rst_sync u_core_rst_fab (
    .clk       (fab_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_n_fab)
  );

  mca_sync u_core_down_sync (
    .clk (fab_clk),
    .d   (~core_rst_n_fab),
    .q   (core_down)
  );

  // Connect the configuration path
  logic        br_req;
  logic        br_write;
  logic [15:2] br_addr;
  logic [31:0] br_wdata;
  logic        br_ack;
  logic [31:0] br_rdata;
  logic        br_err;
  logic        br_ready;
  logic        acc_valid;
  logic        acc_write;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        prof_we;
  logic [3:0]  prof_idx;
  logic [1:0]  prof_field;
  logic [15:0] prof_wdata;
  logic [3:0]  prof_rd_idx;
  logic [15:0] prof_rd_floor;
  logic [13:0] prof_rd_limit;
  logic [6:0]  prof_rd_min;
  logic [1:0]  inj_ctrl;
  logic [14:0] inj_check;
  // Bit 7 of INJ_DATA holds no field.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] inj_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tbl_req;
  logic        tbl_write;
  logic [10:0] tbl_group;
  logic [63:0] tbl_bitmap;
  logic [15:0] tbl_ptr;
  logic [3:0]  tbl_prof;
  logic        tbl_done;
  logic [63:0] tbl_rd_bitmap;
  logic [15:0] tbl_rd_ptr;
  logic [3:0]  tbl_rd_prof;
  logic        tbl_rd_corr;
  logic        tbl_rd_uncorr;
  logic        drop_valid;
  logic        drop_reason;
  logic [2:0]  drop_tc;
  logic        table_corr;
  logic        pool_corr;
  logic [7:0]  pool_free;
  logic [63:0] deq_err_set;
  logic [5:0]  rb_dest;
  logic        rb_load;
  logic [15:0] rb_credit;
  logic [13:0] rb_depth;

  mca_ahb u_ahb (
    .clk           (fab_clk),
    .rst           (fab_rst),
    .rst_pin_n     (fab_rst_n),
    .core_down     (core_down),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .br_err        (br_err),
    .br_ready      (br_ready)
  );

  mca_bridge u_bridge (
    .fab_clk   (fab_clk),
    .fab_rst   (fab_rst),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .br_req    (br_req),
    .br_write  (br_write),
    .br_addr   (br_addr),
    .br_wdata  (br_wdata),
    .br_ack    (br_ack),
    .br_rdata  (br_rdata),
    .br_err    (br_err),
    .br_ready  (br_ready),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_err   (acc_err)
  );

  mca_regs #(
    .NUM_DEST (NUM_DEST)
  ) u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .prof_we       (prof_we),
    .prof_idx      (prof_idx),
    .prof_field    (prof_field),
    .prof_wdata    (prof_wdata),
    .prof_rd_idx   (prof_rd_idx),
    .prof_rd_floor (prof_rd_floor),
    .prof_rd_limit (prof_rd_limit),
    .prof_rd_min   (prof_rd_min),
    .inj_ctrl      (inj_ctrl),
    .inj_check     (inj_check),
    .inj_data      (inj_data),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_group     (tbl_group),
    .tbl_bitmap    (tbl_bitmap),
    .tbl_ptr       (tbl_ptr),
    .tbl_prof      (tbl_prof),
    .tbl_done      (tbl_done),
    .tbl_rd_bitmap (tbl_rd_bitmap),
    .tbl_rd_ptr    (tbl_rd_ptr),
    .tbl_rd_prof   (tbl_rd_prof),
    .tbl_rd_corr   (tbl_rd_corr),
    .tbl_rd_uncorr (tbl_rd_uncorr),
    .drop_valid    (drop_valid),
    .drop_reason   (drop_reason),
    .drop_tc       (drop_tc),
    .corr_events   ({pool_corr, table_corr}),
    .pool_free     (pool_free),
    .deq_err_set   (deq_err_set),
    .rb_dest       (rb_dest),
    .rb_load       (rb_load),
    .rb_credit     (rb_credit),
    .rb_depth      (rb_depth)
  );

  // Accept descriptors in S0
  logic        in_ready_q;
  logic        out_valid_q;
  logic        out_read;
  logic        s0_valid;
  logic        s0_tbl;
  logic        s0_write;
  logic [10:0] s0_group;
  logic [51:0] s0_info;
  logic [8:0]  s0_cost;
  logic        leave_drop;
  logic        record_valid;
  logic [7:0]  pool_free_next;

  assign out_read = out_valid & out_ready;

  mca_in #(
    .QUEUE_SLOTS (QUEUE_SLOTS)
  ) u_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_desc        (in_desc),
    .in_ready       (in_ready_q),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_group      (tbl_group),
    .out_read       (out_read),
    .queue_write    (record_valid),
    .leave_drop     (leave_drop),
    .pool_free_next (pool_free_next),
    .s0_valid       (s0_valid),
    .s0_tbl         (s0_tbl),
    .s0_write       (s0_write),
    .s0_group       (s0_group),
    .s0_info        (s0_info),
    .s0_cost        (s0_cost)
  );

  // Look up the group table in S1 to S4
  logic        s4_valid;
  logic [63:0] lookup_bitmap;
  logic [3:0]  lookup_prof;
  logic [39:0] cost_sums;
  logic        s5_valid;
  logic        s5_error;
  logic [NUM_DEST-1:0] s5_bitmap;
  logic [10:0] s5_group;
  logic [51:0] s5_info;
  logic [8:0]  s5_cost;
  logic [15:0] s5_ptr;
  logic [15:0] lookup_floor;
  logic [13:0] lookup_limit;
  logic [6:0]  lookup_min;

  mca_table #(
    .NUM_DEST (NUM_DEST)
  ) u_table (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_tbl         (s0_tbl),
    .s0_write       (s0_write),
    .s0_group       (s0_group),
    .s0_info        (s0_info),
    .s0_cost        (s0_cost),
    .tbl_bitmap     (tbl_bitmap),
    .tbl_ptr        (tbl_ptr),
    .tbl_prof       (tbl_prof),
    .inj_enable     (inj_ctrl[0]),
    .inj_check      (inj_check[13:0]),
    .inj_bitmap_bit (inj_data[6:0]),
    .inj_fields_bit (inj_data[13:8]),
    .tbl_done       (tbl_done),
    .tbl_rd_bitmap  (tbl_rd_bitmap),
    .tbl_rd_ptr     (tbl_rd_ptr),
    .tbl_rd_prof    (tbl_rd_prof),
    .tbl_rd_corr    (tbl_rd_corr),
    .tbl_rd_uncorr  (tbl_rd_uncorr),
    .corr_event     (table_corr),
    .s4_valid       (s4_valid),
    .lookup_bitmap  (lookup_bitmap),
    .lookup_prof    (lookup_prof),
    .cost_sums      (cost_sums),
    .s5_valid       (s5_valid),
    .s5_error       (s5_error),
    .s5_bitmap      (s5_bitmap),
    .s5_group       (s5_group),
    .s5_info        (s5_info),
    .s5_cost        (s5_cost),
    .s5_ptr         (s5_ptr)
  );

  mca_profile u_profile (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .prof_we       (prof_we),
    .prof_idx      (prof_idx),
    .prof_field    (prof_field),
    .prof_wdata    (prof_wdata),
    .prof_rd_idx   (prof_rd_idx),
    .prof_rd_floor (prof_rd_floor),
    .prof_rd_limit (prof_rd_limit),
    .prof_rd_min   (prof_rd_min),
    .lookup_idx    (lookup_prof),
    .lookup_floor  (lookup_floor),
    .lookup_limit  (lookup_limit),
    .lookup_min    (lookup_min)
  );

  // Admit in S4 to S8
  logic        check_clk;
  logic [67:0] credit_limits;
  logic [59:0] depth_limits;
  logic [63:0] ok0;
  logic [63:0] ok1;
  logic [63:0] pass;
  logic        keep;
  logic [8:0]  charge;
  logic        alloc;
  logic [10:0] alloc_group;
  logic [15:0] alloc_ptr;
  logic [6:0]  alloc_entry;
  logic [63:0] record_desc;
  logic [63:0] record_bitmap;
  logic [15:0] record_ptr;

  mca_admit u_admit (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s4_valid      (s4_valid),
    .lookup_bitmap (lookup_bitmap),
    .floor         (lookup_floor),
    .limit         (lookup_limit),
    .minimum       (lookup_min),
    .cost_sums     (cost_sums),
    .s5_valid      (s5_valid),
    .s5_error      (s5_error),
    .s5_group      (s5_group),
    .s5_info       (s5_info),
    .s5_cost       (s5_cost),
    .s5_ptr        (s5_ptr),
    .check_clk     (check_clk),
    .credit_limits (credit_limits),
    .depth_limits  (depth_limits),
    .ok0           (ok0),
    .ok1           (ok1),
    .pass          (pass),
    .keep          (keep),
    .charge        (charge),
    .alloc         (alloc),
    .alloc_group   (alloc_group),
    .alloc_ptr     (alloc_ptr),
    .alloc_entry   (alloc_entry),
    .leave_drop    (leave_drop),
    .drop_valid    (drop_valid),
    .drop_reason   (drop_reason),
    .drop_tc       (drop_tc),
    .record_valid  (record_valid),
    .record_desc   (record_desc),
    .record_bitmap (record_bitmap),
    .record_ptr    (record_ptr)
  );

  // Register returns and dequeues
  logic [NUM_DEST-1:0] ret_hit;
  logic [NUM_DEST-1:0] deq_hit;
  logic [GROUPS*9-1:0] ret_group_amount;
  logic [GROUPS*9-1:0] deq_group_amount;

  mca_update #(
    .NUM_DEST (NUM_DEST)
  ) u_update (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .crd_valid        (crd_valid),
    .crd_dest         (crd_dest),
    .crd_amount       (crd_amount),
    .deq_valid        (deq_valid),
    .deq_dest         (deq_dest),
    .deq_amount       (deq_amount),
    .ret_hit          (ret_hit),
    .ret_group_amount (ret_group_amount),
    .deq_hit          (deq_hit),
    .deq_group_amount (deq_group_amount)
  );

  // Place a slice for each tracked destination
  logic [63:0][15:0] credit_all;
  logic [63:0][13:0] depth_all;

  for (genvar d = 0; d < 64; d++) begin : g_dest
    if (d < NUM_DEST) begin : g_slice
      mca_dest u_dest (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .check_clk     (check_clk),
        .ret_hit       (ret_hit[d]),
        .ret_amount    (ret_group_amount[9*(d/4) +: 9]),
        .deq_hit       (deq_hit[d]),
        .deq_amount    (deq_group_amount[9*(d/4) +: 9]),
        .member        (s5_bitmap[d]),
        .credit_limits (credit_limits),
        .depth_limits  (depth_limits),
        .pass          (pass[d]),
        .keep          (keep),
        .charge        (charge),
        .ok0           (ok0[d]),
        .ok1           (ok1[d]),
        .credit        (credit_all[d]),
        .depth         (depth_all[d]),
        .deq_err       (deq_err_set[d])
      );
    end else begin : g_untracked
      assign ok0[d] = 1'b0;
      assign ok1[d] = 1'b0;
      assign credit_all[d] = 16'd0;
      assign depth_all[d] = 14'd0;
      assign deq_err_set[d] = 1'b0;
    end
  end

  // Select the counters to read back in two registered levels, first within
  // each group of eight slices, then between the groups, because one mux
  // across the whole array does not fit in a cycle
  logic              rb_clk;
  logic [7:0][15:0]  rb_credit_group_q;
  logic [7:0][13:0]  rb_depth_group_q;

  mca_icg u_rb_gate (
    .clk     (core_clk),
    .en      (rb_load),
    .test_en (scan_en),
    .gclk    (rb_clk)
  );

  for (genvar g = 0; g < 8; g++) begin : g_rb_group
    always_ff @(posedge rb_clk) begin
      rb_credit_group_q[g] <= credit_all[8*g + int'(rb_dest[2:0])];
      rb_depth_group_q[g] <= depth_all[8*g + int'(rb_dest[2:0])];
    end
  end

  assign rb_credit = rb_credit_group_q[rb_dest[5:3]];
  assign rb_depth = rb_depth_group_q[rb_dest[5:3]];

  // Keep pruned bitmaps in the pool
  logic        pool_req_ready_q;
  logic        pool_rsp_valid_q;

  mca_pool u_pool (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .wr_bitmap      (pass),
    .wr_group       (alloc_group),
    .wr_ptr         (alloc_ptr),
    .alloc_entry    (alloc_entry),
    .inj_enable     (inj_ctrl[1]),
    .inj_check      (inj_check),
    .inj_bitmap_bit (inj_data[6:0]),
    .inj_fields_bit (inj_data[13:8]),
    .req_valid      (pool_req_valid),
    .req_idx        (pool_req_idx),
    .req_ready      (pool_req_ready_q),
    .rsp_valid      (pool_rsp_valid_q),
    .rsp_bitmap     (pool_rsp_bitmap),
    .rsp_group      (pool_rsp_group),
    .rsp_ptr        (pool_rsp_ptr),
    .rsp_err        (pool_rsp_err),
    .free_count     (pool_free),
    .free_next      (pool_free_next),
    .corr_event     (pool_corr)
  );

  // Queue the output in S8
  mca_outq #(
    .ENTRIES (QUEUE_SLOTS - 1)
  ) u_outq (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .wr_valid   (record_valid),
    .wr_desc    (record_desc),
    .wr_bitmap  (record_bitmap),
    .wr_ptr     (record_ptr),
    .out_ready  (out_ready),
    .out_valid  (out_valid_q),
    .out_desc   (out_desc),
    .out_bitmap (out_bitmap),
    .out_ptr    (out_ptr)
  );

  // Hold the ports with the synchronized core reset
  assign in_ready = in_ready_q & core_rst_n_sync;
  assign out_valid = out_valid_q & core_rst_n_sync;
  assign pool_req_ready = pool_req_ready_q & core_rst_n_sync;
  assign pool_rsp_valid = pool_rsp_valid_q & core_rst_n_sync;
  assign crd_ready = core_rst_n_sync;
  assign deq_ready = core_rst_n_sync;
  assign scan_out = 8'd0;

endmodule

`default_nettype wire
