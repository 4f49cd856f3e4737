// Configuration registers

`default_nettype none

module mca_regs #(
  parameter int NUM_DEST = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:2] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_err,
  output logic        prof_we,
  output logic [3:0]  prof_idx,
  output logic [1:0]  prof_field,
  output logic [15:0] prof_wdata,
  output logic [3:0]  prof_rd_idx,
  input  logic [15:0] prof_rd_floor,
  input  logic [13:0] prof_rd_limit,
  input  logic [6:0]  prof_rd_min,
  output logic [1:0]  inj_ctrl,
  output logic [14:0] inj_check,
  output logic [13:0] inj_data,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [10:0] tbl_group,
  output logic [63:0] tbl_bitmap,
  output logic [15:0] tbl_ptr,
  output logic [3:0]  tbl_prof,
  input  logic        tbl_done,
  input  logic [63:0] tbl_rd_bitmap,
  input  logic [15:0] tbl_rd_ptr,
  input  logic [3:0]  tbl_rd_prof,
  input  logic        tbl_rd_corr,
  input  logic        tbl_rd_uncorr,
  input  logic        drop_valid,
  input  logic        drop_reason,
  input  logic [2:0]  drop_tc,
  input  logic [1:0]  corr_events,
  input  logic [7:0]  pool_free,
  input  logic [63:0] deq_err_set,
  output logic [5:0]  rb_dest,
  output logic        rb_load,
  input  logic [15:0] rb_credit,
  input  logic [13:0] rb_depth
);

  localparam logic [31:0] ID = {16'h4D43, 8'(NUM_DEST), 8'h01};

  // Access
  logic        access_clk;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        step_q;
  logic        rb_wait_q;
  logic        rb_done_q;
  logic        rb_clk;
  logic [15:0] rb_data_q;

  // Address decode
  logic        in_base;
  logic        in_drop;
  logic        in_tbl;
  logic        in_prof;
  logic        in_credit;
  logic        in_depth;
  logic        readback;
  logic        tbl_cmd;
  logic        wr;
  logic        base_we;

  // Error injection
  logic        inj_ctrl_clk;
  logic        inj_check_clk;
  logic        inj_data_clk;
  logic [1:0]  inj_ctrl_q;
  logic [14:0] inj_check_q;
  logic [6:0]  inj_bitmap_q;
  logic [5:0]  inj_field_q;

  // Table staging
  logic        tbl_load;
  logic        tbl_lo_clk;
  logic        tbl_hi_clk;
  logic        tbl_fields_clk;
  logic        tbl_req_q;
  logic [31:0] tbl_lo_q;
  logic [31:0] tbl_hi_q;
  logic [19:0] tbl_fields_q;
  logic [1:0]  tbl_status_q;

  // Counters
  logic              corr_clear;
  logic              corr_clk;
  logic [1:0]        corr_step;
  logic [31:0]       corr_q;
  logic              deq_lo_we;
  logic              deq_hi_we;
  logic [63:0]       deq_clear;
  logic [63:0]       deq_err_q;
  logic [3:0]        drop_index;
  logic [31:0]       drop_next;
  logic [15:0][31:0] drop_count;

  // Take a new access into the core domain
  // The fields come from flops on the fabric clock. They are sampled only
  // here, under a gate that the synchronized request opens, so every later
  // use is an ordinary core path.
  mca_icg u_icg_access (
    .clk     (clk),
    .en      (acc_valid),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_q <= acc_write;
    addr_q  <= acc_addr;
    wdata_q <= acc_wdata;
  end

  // Decode the address
  assign in_base   = addr_q[15:5] == 11'h000;
  assign in_drop   = addr_q[15:6] == 10'h001;
  assign in_tbl    = addr_q[15:4] == 12'h008;
  assign in_prof   = (addr_q[15:8] == 8'h01) & (addr_q[3:2] != 2'd3);
  assign in_credit = addr_q[15:8] == 8'h04;
  assign in_depth  = addr_q[15:8] == 8'h05;

  assign readback = (in_credit | in_depth) & ~write_q;
  assign tbl_cmd  = in_tbl & (addr_q[3:2] == 2'd3) & write_q;
  assign wr       = step_q & write_q;
  assign base_we  = wr & in_base;

  // Sequence the access
  // A simple access ends in the cycle after acc_valid. A read-back waits two
  // more cycles for the two registered levels of the destination mux, and a
  // table command waits for the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q    <= 1'b0;
      rb_wait_q <= 1'b0;
      rb_done_q <= 1'b0;
      tbl_req_q <= 1'b0;
    end else begin
      step_q    <= acc_valid;
      rb_wait_q <= step_q & readback;
      rb_done_q <= rb_wait_q;
      tbl_req_q <= (step_q & tbl_cmd) | (tbl_req_q & ~tbl_done);
    end
  end

  assign acc_done = (step_q & ~tbl_cmd & ~readback) | tbl_done | rb_done_q;
  assign acc_err  = ~(in_base | in_drop | in_tbl | in_prof | in_credit | in_depth);

  // Register the destination read-back
  assign rb_dest = addr_q[7:2];
  assign rb_load = step_q & readback;

  mca_icg u_icg_rb (
    .clk     (clk),
    .en      (rb_wait_q),
    .test_en (scan_en),
    .gclk    (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    if (in_depth) begin
      rb_data_q <= {2'b00, rb_depth};
    end else begin
      rb_data_q <= rb_credit;
    end
  end

  // Select the read data
  always_comb begin
    acc_rdata = '0;
    if (in_base) begin
      case (addr_q[4:2])
        3'd0:    acc_rdata = ID;
        3'd1:    acc_rdata = 32'(pool_free);
        3'd2:    acc_rdata = corr_q;
        3'd3:    acc_rdata = 32'(inj_ctrl_q);
        3'd4:    acc_rdata = 32'(inj_check_q);
        3'd5:    acc_rdata = 32'({inj_field_q, 1'b0, inj_bitmap_q});
        3'd6:    acc_rdata = deq_err_q[31:0];
        default: acc_rdata = deq_err_q[63:32];
      endcase
    end else if (in_drop) begin
      acc_rdata = drop_count[addr_q[5:2]];
    end else if (in_tbl) begin
      case (addr_q[3:2])
        2'd0:    acc_rdata = tbl_lo_q;
        2'd1:    acc_rdata = tbl_hi_q;
        2'd2:    acc_rdata = {6'h00, tbl_status_q, 4'h0, tbl_fields_q};
        default: acc_rdata = '0;
      endcase
    end else if (in_prof) begin
      case (addr_q[3:2])
        2'd0:    acc_rdata = 32'(prof_rd_floor);
        2'd1:    acc_rdata = 32'(prof_rd_limit);
        default: acc_rdata = 32'(prof_rd_min);
      endcase
    end else if (in_credit | in_depth) begin
      acc_rdata = 32'(rb_data_q);
    end
  end

  // Write a profile field
  assign prof_we     = wr & in_prof;
  assign prof_idx    = addr_q[7:4];
  assign prof_field  = addr_q[3:2];
  assign prof_wdata  = wdata_q[15:0];
  assign prof_rd_idx = addr_q[7:4];

  // Error injection registers
  mca_icg u_icg_inj_ctrl (
    .clk     (clk),
    .en      (rst | (base_we & (addr_q[4:2] == 3'd3))),
    .test_en (scan_en),
    .gclk    (inj_ctrl_clk)
  );

  always_ff @(posedge inj_ctrl_clk) begin
    if (rst) begin
      inj_ctrl_q <= '0;
    end else begin
      inj_ctrl_q <= wdata_q[1:0];
    end
  end

  mca_icg u_icg_inj_check (
    .clk     (clk),
    .en      (rst | (base_we & (addr_q[4:2] == 3'd4))),
    .test_en (scan_en),
    .gclk    (inj_check_clk)
  );

  always_ff @(posedge inj_check_clk) begin
    if (rst) begin
      inj_check_q <= '0;
    end else begin
      inj_check_q <= wdata_q[14:0];
    end
  end

  mca_icg u_icg_inj_data (
    .clk     (clk),
    .en      (rst | (base_we & (addr_q[4:2] == 3'd5))),
    .test_en (scan_en),
    .gclk    (inj_data_clk)
  );

  always_ff @(posedge inj_data_clk) begin
    if (rst) begin
      inj_bitmap_q <= '0;
      inj_field_q  <= '0;
    end else begin
      inj_bitmap_q <= wdata_q[6:0];
      inj_field_q  <= wdata_q[13:8];
    end
  end

  assign inj_ctrl  = inj_ctrl_q;
  assign inj_check = inj_check_q;
  assign inj_data  = {inj_field_q, 1'b0, inj_bitmap_q};

  // Start a table command
  // The command word stays in wdata_q until the access ends.
  assign tbl_req   = tbl_req_q;
  assign tbl_write = wdata_q[31];
  assign tbl_group = wdata_q[10:0];

  // Stage table words
  // A table read loads the staging registers with the corrected entry.
  assign tbl_load = tbl_done & ~wdata_q[31];

  mca_icg u_icg_tbl_lo (
    .clk     (clk),
    .en      (rst | tbl_load | (wr & in_tbl & (addr_q[3:2] == 2'd0))),
    .test_en (scan_en),
    .gclk    (tbl_lo_clk)
  );

  always_ff @(posedge tbl_lo_clk) begin
    if (rst) begin
      tbl_lo_q <= '0;
    end else if (tbl_load) begin
      tbl_lo_q <= tbl_rd_bitmap[31:0];
    end else begin
      tbl_lo_q <= wdata_q;
    end
  end

  mca_icg u_icg_tbl_hi (
    .clk     (clk),
    .en      (rst | tbl_load | (wr & in_tbl & (addr_q[3:2] == 2'd1))),
    .test_en (scan_en),
    .gclk    (tbl_hi_clk)
  );

  always_ff @(posedge tbl_hi_clk) begin
    if (rst) begin
      tbl_hi_q <= '0;
    end else if (tbl_load) begin
      tbl_hi_q <= tbl_rd_bitmap[63:32];
    end else begin
      tbl_hi_q <= wdata_q;
    end
  end

  mca_icg u_icg_tbl_fields (
    .clk     (clk),
    .en      (rst | tbl_load | (wr & in_tbl & (addr_q[3:2] == 2'd2))),
    .test_en (scan_en),
    .gclk    (tbl_fields_clk)
  );

  always_ff @(posedge tbl_fields_clk) begin
    if (rst) begin
      tbl_fields_q <= '0;
      tbl_status_q <= '0;
    end else if (tbl_load) begin
      tbl_fields_q <= {tbl_rd_prof, tbl_rd_ptr};
      tbl_status_q <= {tbl_rd_uncorr, tbl_rd_corr};
    end else begin
      tbl_fields_q <= wdata_q[19:0];
      tbl_status_q <= wdata_q[25:24];
    end
  end

  assign tbl_bitmap = {tbl_hi_q, tbl_lo_q};
  assign tbl_ptr    = tbl_fields_q[15:0];
  assign tbl_prof   = tbl_fields_q[19:16];

  // Count corrected errors
  // A write clears the counter and wins over an event at the same edge.
  assign corr_clear = base_we & (addr_q[4:2] == 3'd2);
  assign corr_step  = {1'b0, corr_events[0]} + {1'b0, corr_events[1]};

  mca_icg u_icg_corr (
    .clk     (clk),
    .en      (rst | corr_clear | (|corr_events)),
    .test_en (scan_en),
    .gclk    (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (rst | corr_clear) begin
      corr_q <= '0;
    end else begin
      corr_q <= corr_q + 32'(corr_step);
    end
  end

  // Collect dequeue errors
  // Writing a one clears a bit, but an error that arrives at the same edge
  // stays set.
  assign deq_lo_we = base_we & (addr_q[4:2] == 3'd6);
  assign deq_hi_we = base_we & (addr_q[4:2] == 3'd7);
  assign deq_clear = {{32{deq_hi_we}} & wdata_q, {32{deq_lo_we}} & wdata_q};

  // These 64 flip-flops run on the free clock. A gate enabled by the OR of
  // all 64 slices' errors was the slowest clock-gate path at the slow corner.
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_err_q <= '0;
    end else begin
      deq_err_q <= (deq_err_q & ~deq_clear) | deq_err_set;
    end
  end

  // Count drops
  // One drop per cycle at most, so the sixteen counters share one
  // incrementer. A write clears a counter and wins over a drop at the same
  // edge.
  assign drop_index = {drop_reason, drop_tc};
  assign drop_next  = drop_count[drop_index] + 32'd1;

  for (genvar i = 0; i < 16; i++) begin : g_drop
    logic        clear;
    logic        hit;
    logic        count_clk;
    logic [31:0] count_q;

    assign clear = wr & in_drop & (addr_q[5:2] == 4'(i));
    assign hit   = drop_valid & (drop_index == 4'(i));

    mca_icg u_icg (
      .clk     (clk),
      .en      (rst | clear | hit),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | clear) begin
        count_q <= '0;
      end else begin
        count_q <= drop_next;
      end
    end

    assign drop_count[i] = count_q;
  end

endmodule

`default_nettype wire
