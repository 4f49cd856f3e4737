// Group table lookup

`default_nettype none

module mca_table #(
  parameter int NUM_DEST = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  // S0
  input  logic                s0_valid,
  input  logic                s0_tbl,
  input  logic                s0_write,
  input  logic [10:0]         s0_group,
  input  logic [51:0]         s0_info,
  input  logic [8:0]          s0_cost,
  // Table write data and error injection
  input  logic [63:0]         tbl_bitmap,
  input  logic [15:0]         tbl_ptr,
  input  logic [3:0]          tbl_prof,
  input  logic                inj_enable,
  input  logic [13:0]         inj_check,
  input  logic [6:0]          inj_bitmap_bit,
  input  logic [5:0]          inj_fields_bit,
  // Table read result
  output logic                tbl_done,
  output logic [63:0]         tbl_rd_bitmap,
  output logic [15:0]         tbl_rd_ptr,
  output logic [3:0]          tbl_rd_prof,
  output logic                tbl_rd_corr,
  output logic                tbl_rd_uncorr,
  output logic                corr_event,
  // S4 to the profile lookup and the limits
  output logic                s4_valid,
  output logic [63:0]         lookup_bitmap,
  output logic [3:0]          lookup_prof,
  output logic [39:0]         cost_sums,
  // S5
  output logic                s5_valid,
  output logic                s5_error,
  output logic [NUM_DEST-1:0] s5_bitmap,
  output logic [10:0]         s5_group,
  output logic [51:0]         s5_info,
  output logic [8:0]          s5_cost,
  output logic [15:0]         s5_ptr
);

  // Encode the write words and inject errors
  logic [7:0]  wr_bitmap_check;
  logic [5:0]  wr_fields_check;
  logic [63:0] wr_bitmap;
  logic [33:0] wr_fields;
  logic [63:0] bitmap_flip;
  logic [19:0] fields_flip;

  mca_ecc_enc #(
    .DATA_W  (64),
    .CHECK_W (8)
  ) u_bitmap_enc (
    .data  (tbl_bitmap),
    .check (wr_bitmap_check)
  );

  mca_ecc_enc #(
    .DATA_W  (20),
    .CHECK_W (6)
  ) u_fields_enc (
    .data  ({tbl_prof, tbl_ptr}),
    .check (wr_fields_check)
  );

  assign bitmap_flip = {63'd0, inj_enable & inj_bitmap_bit[6]} << inj_bitmap_bit[5:0];
  assign fields_flip = {19'd0, inj_enable & inj_fields_bit[5]} << inj_fields_bit[4:0];
  assign wr_bitmap = tbl_bitmap ^ bitmap_flip;
  assign wr_fields = {wr_fields_check ^ (inj_check[13:8] & {6{inj_enable}}),
                      {tbl_prof, tbl_ptr} ^ fields_flip,
                      wr_bitmap_check ^ (inj_check[7:0] & {8{inj_enable}})};

  // Address the banks in S1 and read them in S2
  logic [7:0][63:0] bank_bitmap;
  logic [7:0][33:0] bank_fields;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mca_bank u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .select    ((s0_valid | s0_tbl) & (s0_group[2:0] == 3'(b))),
      .write     (s0_write),
      .row       (s0_group[10:3]),
      .wr_bitmap (wr_bitmap),
      .wr_fields (wr_fields),
      .rd_bitmap (bank_bitmap[b]),
      .rd_fields (bank_fields[b])
    );
  end

  // Track each slot as a descriptor, a table read or a table access
  logic s1_valid_q;
  logic s1_read_q;
  logic s1_tbl_q;
  logic s2_valid_q;
  logic s2_read_q;
  logic s2_tbl_q;
  logic s3_valid_q;
  logic s3_read_q;
  logic s3_tbl_q;
  logic s4_valid_q;
  logic s4_read_q;
  logic s4_tbl_q;
  logic s5_valid_q;
  logic s5_tbl_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_read_q <= 1'b0;
      s1_tbl_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s2_read_q <= 1'b0;
      s2_tbl_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s3_read_q <= 1'b0;
      s3_tbl_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s4_read_q <= 1'b0;
      s4_tbl_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s5_tbl_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid;
      s1_read_q <= s0_tbl & ~s0_write;
      s1_tbl_q <= s0_tbl;
      s2_valid_q <= s1_valid_q;
      s2_read_q <= s1_read_q;
      s2_tbl_q <= s1_tbl_q;
      s3_valid_q <= s2_valid_q;
      s3_read_q <= s2_read_q;
      s3_tbl_q <= s2_tbl_q;
      s4_valid_q <= s3_valid_q;
      s4_read_q <= s3_read_q;
      s4_tbl_q <= s3_tbl_q;
      s5_valid_q <= s4_valid_q;
      s5_tbl_q <= s4_tbl_q;
    end
  end

  // Carry the descriptor beside the lookup
  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;
  logic        s4_clk;
  logic        s5_clk;
  logic [10:0] s1_group_q;
  logic [51:0] s1_info_q;
  logic [8:0]  s1_cost_q;
  logic [10:0] s2_group_q;
  logic [51:0] s2_info_q;
  logic [8:0]  s2_cost_q;
  logic [10:0] s3_group_q;
  logic [51:0] s3_info_q;
  logic [8:0]  s3_cost_q;
  logic [10:0] s4_group_q;
  logic [51:0] s4_info_q;
  logic [8:0]  s4_cost_q;
  logic [9:0]  s4_sum_near_q;
  logic [9:0]  s4_sum_far_q;
  logic [9:0]  s4_sum_both_q;
  logic [10:0] s5_group_q;
  logic [51:0] s5_info_q;
  logic [8:0]  s5_cost_q;

  mca_icg u_s1_gate (
    .clk     (clk),
    .en      (s0_valid),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  mca_icg u_s2_gate (
    .clk     (clk),
    .en      (s1_valid_q),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  mca_icg u_s3_gate (
    .clk     (clk),
    .en      (s2_valid_q),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  mca_icg u_s4_gate (
    .clk     (clk),
    .en      (s3_valid_q),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  mca_icg u_s5_gate (
    .clk     (clk),
    .en      (s4_valid_q),
    .test_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_group_q <= s0_group;
    s1_info_q <= s0_info;
    s1_cost_q <= s0_cost;
  end

  always_ff @(posedge s2_clk) begin
    s2_group_q <= s1_group_q;
    s2_info_q <= s1_info_q;
    s2_cost_q <= s1_cost_q;
  end

  always_ff @(posedge s3_clk) begin
    s3_group_q <= s2_group_q;
    s3_info_q <= s2_info_q;
    s3_cost_q <= s2_cost_q;
  end

  // Add the costs of the two packets ahead, now in S4 and S5
  always_ff @(posedge s4_clk) begin
    s4_group_q <= s3_group_q;
    s4_info_q <= s3_info_q;
    s4_cost_q <= s3_cost_q;
    s4_sum_near_q <= {1'b0, s3_cost_q} + {1'b0, s4_cost_q};
    s4_sum_far_q <= {1'b0, s3_cost_q} + {1'b0, s5_cost_q};
    s4_sum_both_q <= {1'b0, s3_cost_q} + {1'b0, s4_cost_q} + {1'b0, s5_cost_q};
  end

  always_ff @(posedge s5_clk) begin
    s5_group_q <= s4_group_q;
    s5_info_q <= s4_info_q;
    s5_cost_q <= s4_cost_q;
  end

  // Merge the banks in S2
  logic        s3_data_clk;
  logic [63:0] mux_bitmap;
  logic [33:0] mux_fields;
  logic [63:0] s3_bitmap_q;
  logic [33:0] s3_fields_q;

  always_comb begin
    mux_bitmap = 64'd0;
    mux_fields = 34'd0;
    for (int b = 0; b < 8; b++) begin
      mux_bitmap = mux_bitmap | bank_bitmap[b];
      mux_fields = mux_fields | bank_fields[b];
    end
  end

  mca_icg u_s3_data_gate (
    .clk     (clk),
    .en      (s2_valid_q | s2_read_q),
    .test_en (scan_en),
    .gclk    (s3_data_clk)
  );

  always_ff @(posedge s3_data_clk) begin
    s3_bitmap_q <= mux_bitmap;
    s3_fields_q <= mux_fields;
  end

  // Compute the syndromes in S3
  logic        s4_data_clk;
  logic [7:0]  bitmap_syndrome;
  logic [5:0]  fields_syndrome;
  logic [63:0] s4_bitmap_q;
  logic [7:0]  s4_bitmap_syndrome_q;
  logic [19:0] s4_fields_q;
  logic [5:0]  s4_fields_syndrome_q;
  logic [63:0] bitmap_fixed;
  logic [19:0] fields_fixed;
  logic        bitmap_corr;
  logic        bitmap_uncorr;
  logic        fields_corr;
  logic        fields_uncorr;

  mca_ecc_dec #(
    .DATA_W  (64),
    .CHECK_W (8)
  ) u_bitmap_dec (
    .data          (s3_bitmap_q),
    .check         (s3_fields_q[7:0]),
    .syndrome      (bitmap_syndrome),
    .fix_data      (s4_bitmap_q),
    .fix_syndrome  (s4_bitmap_syndrome_q),
    .fixed         (bitmap_fixed),
    .corrected     (bitmap_corr),
    .uncorrectable (bitmap_uncorr)
  );

  mca_ecc_dec #(
    .DATA_W  (20),
    .CHECK_W (6)
  ) u_fields_dec (
    .data          (s3_fields_q[27:8]),
    .check         (s3_fields_q[33:28]),
    .syndrome      (fields_syndrome),
    .fix_data      (s4_fields_q),
    .fix_syndrome  (s4_fields_syndrome_q),
    .fixed         (fields_fixed),
    .corrected     (fields_corr),
    .uncorrectable (fields_uncorr)
  );

  mca_icg u_s4_data_gate (
    .clk     (clk),
    .en      (s3_valid_q | s3_read_q),
    .test_en (scan_en),
    .gclk    (s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    s4_bitmap_q <= s3_bitmap_q;
    s4_bitmap_syndrome_q <= bitmap_syndrome;
    s4_fields_q <= s3_fields_q[27:8];
    s4_fields_syndrome_q <= fields_syndrome;
  end

  // Correct in S4. A bitmap bit beyond the tracked destinations is a table
  // error, like an uncorrectable word.
  logic        s5_data_clk;
  logic        beyond;
  logic [63:0] s5_bitmap_q;
  logic [15:0] s5_ptr_q;
  logic [3:0]  s5_prof_q;
  logic        s5_corr_q;
  logic        s5_uncorr_q;
  logic        corr_event_q;

  mca_icg u_s5_data_gate (
    .clk     (clk),
    .en      (s4_valid_q | s4_read_q),
    .test_en (scan_en),
    .gclk    (s5_data_clk)
  );

  if (NUM_DEST < 64) begin : g_beyond
    logic s5_beyond_q;

    always_ff @(posedge s5_data_clk) begin
      s5_beyond_q <= |bitmap_fixed[63:NUM_DEST];
    end

    assign beyond = s5_beyond_q;
  end else begin : g_all_tracked
    assign beyond = 1'b0;
  end

  always_ff @(posedge s5_data_clk) begin
    s5_bitmap_q <= bitmap_fixed;
    s5_ptr_q <= fields_fixed[15:0];
    s5_prof_q <= fields_fixed[19:16];
    s5_corr_q <= bitmap_corr | fields_corr;
    s5_uncorr_q <= bitmap_uncorr | fields_uncorr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_event_q <= 1'b0;
    end else begin
      corr_event_q <= (s4_valid_q | s4_read_q) & (bitmap_corr | fields_corr);
    end
  end

  assign s4_valid = s4_valid_q;
  assign lookup_bitmap = bitmap_fixed;
  assign lookup_prof = fields_fixed[19:16];
  assign cost_sums = {s4_sum_both_q, s4_sum_far_q, s4_sum_near_q, 1'b0, s4_cost_q};

  assign s5_valid = s5_valid_q;
  assign s5_error = s5_uncorr_q | beyond;
  assign s5_bitmap = s5_bitmap_q[NUM_DEST-1:0];
  assign s5_group = s5_group_q;
  assign s5_info = s5_info_q;
  assign s5_cost = s5_cost_q;
  assign s5_ptr = s5_ptr_q;

  assign tbl_done = s5_tbl_q;
  assign tbl_rd_bitmap = s5_bitmap_q;
  assign tbl_rd_ptr = s5_ptr_q;
  assign tbl_rd_prof = s5_prof_q;
  assign tbl_rd_corr = s5_corr_q;
  assign tbl_rd_uncorr = s5_uncorr_q;
  assign corr_event = corr_event_q;

endmodule

`default_nettype wire
