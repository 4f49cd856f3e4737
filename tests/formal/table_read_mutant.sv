// Table read flag mutant miter

`default_nettype none

module table_read_miter (
  input logic        clk,
  input logic        rst,
  input logic        s0_valid,
  input logic        s0_tbl,
  input logic        s0_write,
  input logic [10:0] s0_group,
  input logic [51:0] s0_info,
  input logic [8:0]  s0_cost,
  input logic [63:0] tbl_bitmap,
  input logic [15:0] tbl_ptr,
  input logic [3:0]  tbl_prof,
  input logic        inj_enable,
  input logic [13:0] inj_check,
  input logic [6:0]  inj_bitmap_bit,
  input logic [5:0]  inj_fields_bit
);

  // Register the inputs
  // The clock is a free input of the solver, so the inputs are taken
  // through flip-flops to change only at its rising edge, as they do in mca.
  // The reset flip-flop starts at 1 to reset both copies in the first cycle.
  logic        rst_q = 1'b1;
  logic        s0_valid_q;
  logic        s0_tbl_q;
  logic        s0_write_q;
  logic [10:0] s0_group_q;
  logic [51:0] s0_info_q;
  logic [8:0]  s0_cost_q;
  logic [63:0] tbl_bitmap_q;
  logic [15:0] tbl_ptr_q;
  logic [3:0]  tbl_prof_q;
  logic        inj_enable_q;
  logic [13:0] inj_check_q;
  logic [6:0]  inj_bitmap_bit_q;
  logic [5:0]  inj_fields_bit_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    s0_valid_q <= s0_valid;
    s0_tbl_q <= s0_tbl;
    s0_write_q <= s0_write;
    s0_group_q <= s0_group;
    s0_info_q <= s0_info;
    s0_cost_q <= s0_cost;
    tbl_bitmap_q <= tbl_bitmap;
    tbl_ptr_q <= tbl_ptr;
    tbl_prof_q <= tbl_prof;
    inj_enable_q <= inj_enable;
    inj_check_q <= inj_check;
    inj_bitmap_bit_q <= inj_bitmap_bit;
    inj_fields_bit_q <= inj_fields_bit;
  end

  // Instantiate the original and the mutant
  logic        orig_tbl_done;
  logic [63:0] orig_tbl_rd_bitmap;
  logic [15:0] orig_tbl_rd_ptr;
  logic [3:0]  orig_tbl_rd_prof;
  logic        orig_tbl_rd_corr;
  logic        orig_tbl_rd_uncorr;
  logic        orig_corr_event;
  logic        orig_s4_valid;
  logic [63:0] orig_lookup_bitmap;
  logic [3:0]  orig_lookup_prof;
  logic [39:0] orig_cost_sums;
  logic        orig_s5_valid;
  logic        orig_s5_error;
  logic [63:0] orig_s5_bitmap;
  logic [10:0] orig_s5_group;
  logic [51:0] orig_s5_info;
  logic [8:0]  orig_s5_cost;
  logic [15:0] orig_s5_ptr;

  logic        mut_tbl_done;
  logic [63:0] mut_tbl_rd_bitmap;
  logic [15:0] mut_tbl_rd_ptr;
  logic [3:0]  mut_tbl_rd_prof;
  logic        mut_tbl_rd_corr;
  logic        mut_tbl_rd_uncorr;
  logic        mut_corr_event;
  logic        mut_s4_valid;
  logic [63:0] mut_lookup_bitmap;
  logic [3:0]  mut_lookup_prof;
  logic [39:0] mut_cost_sums;
  logic        mut_s5_valid;
  logic        mut_s5_error;
  logic [63:0] mut_s5_bitmap;
  logic [10:0] mut_s5_group;
  logic [51:0] mut_s5_info;
  logic [8:0]  mut_s5_cost;
  logic [15:0] mut_s5_ptr;

  mca_table #(
    .NUM_DEST (64)
  ) orig (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (1'b0),
    .s0_valid       (s0_valid_q),
    .s0_tbl         (s0_tbl_q),
    .s0_write       (s0_write_q),
    .s0_group       (s0_group_q),
    .s0_info        (s0_info_q),
    .s0_cost        (s0_cost_q),
    .tbl_bitmap     (tbl_bitmap_q),
    .tbl_ptr        (tbl_ptr_q),
    .tbl_prof       (tbl_prof_q),
    .inj_enable     (inj_enable_q),
    .inj_check      (inj_check_q),
    .inj_bitmap_bit (inj_bitmap_bit_q),
    .inj_fields_bit (inj_fields_bit_q),
    .tbl_done       (orig_tbl_done),
    .tbl_rd_bitmap  (orig_tbl_rd_bitmap),
    .tbl_rd_ptr     (orig_tbl_rd_ptr),
    .tbl_rd_prof    (orig_tbl_rd_prof),
    .tbl_rd_corr    (orig_tbl_rd_corr),
    .tbl_rd_uncorr  (orig_tbl_rd_uncorr),
    .corr_event     (orig_corr_event),
    .s4_valid       (orig_s4_valid),
    .lookup_bitmap  (orig_lookup_bitmap),
    .lookup_prof    (orig_lookup_prof),
    .cost_sums      (orig_cost_sums),
    .s5_valid       (orig_s5_valid),
    .s5_error       (orig_s5_error),
    .s5_bitmap      (orig_s5_bitmap),
    .s5_group       (orig_s5_group),
    .s5_info        (orig_s5_info),
    .s5_cost        (orig_s5_cost),
    .s5_ptr         (orig_s5_ptr)
  );

  mca_table_mutant #(
    .NUM_DEST (64)
  ) mut (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (1'b0),
    .s0_valid       (s0_valid_q),
    .s0_tbl         (s0_tbl_q),
    .s0_write       (s0_write_q),
    .s0_group       (s0_group_q),
    .s0_info        (s0_info_q),
    .s0_cost        (s0_cost_q),
    .tbl_bitmap     (tbl_bitmap_q),
    .tbl_ptr        (tbl_ptr_q),
    .tbl_prof       (tbl_prof_q),
    .inj_enable     (inj_enable_q),
    .inj_check      (inj_check_q),
    .inj_bitmap_bit (inj_bitmap_bit_q),
    .inj_fields_bit (inj_fields_bit_q),
    .tbl_done       (mut_tbl_done),
    .tbl_rd_bitmap  (mut_tbl_rd_bitmap),
    .tbl_rd_ptr     (mut_tbl_rd_ptr),
    .tbl_rd_prof    (mut_tbl_rd_prof),
    .tbl_rd_corr    (mut_tbl_rd_corr),
    .tbl_rd_uncorr  (mut_tbl_rd_uncorr),
    .corr_event     (mut_corr_event),
    .s4_valid       (mut_s4_valid),
    .lookup_bitmap  (mut_lookup_bitmap),
    .lookup_prof    (mut_lookup_prof),
    .cost_sums      (mut_cost_sums),
    .s5_valid       (mut_s5_valid),
    .s5_error       (mut_s5_error),
    .s5_bitmap      (mut_s5_bitmap),
    .s5_group       (mut_s5_group),
    .s5_info        (mut_s5_info),
    .s5_cost        (mut_s5_cost),
    .s5_ptr         (mut_s5_ptr)
  );

  // Share the cut macros' read data
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      assume (orig.g_bank[b].u_bank.ram_bitmap == mut.g_bank[b].u_bank.ram_bitmap);
      assume (orig.g_bank[b].u_bank.ram_fields == mut.g_bank[b].u_bank.ram_fields);
    end
  end

  // Start both copies from one power-up state
  // The flip-flops without reset power up at any value, but the same value
  // in both copies, so a difference can only come from the mutant.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  `define SAME(name) (orig.name == mut.name)

  for (genvar b = 0; b < 8; b++) begin : g_bank_start
    always_comb begin
      if (first) begin
        assume (`SAME(g_bank[b].u_bank.s1_ce_q));
        assume (`SAME(g_bank[b].u_bank.s1_we_q));
        assume (`SAME(g_bank[b].u_bank.s1_row_q));
        assume (`SAME(g_bank[b].u_bank.s2_read_q));
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (`SAME(s1_valid_q));
      assume (`SAME(s1_tbl_q));
      assume (`SAME(s2_valid_q));
      assume (`SAME(s2_read_q));
      assume (`SAME(s2_tbl_q));
      assume (`SAME(s3_valid_q));
      assume (`SAME(s3_read_q));
      assume (`SAME(s3_tbl_q));
      assume (`SAME(s4_valid_q));
      assume (`SAME(s4_read_q));
      assume (`SAME(s4_tbl_q));
      assume (`SAME(s5_valid_q));
      assume (`SAME(s5_tbl_q));
      assume (`SAME(s1_group_q));
      assume (`SAME(s1_info_q));
      assume (`SAME(s1_cost_q));
      assume (`SAME(s2_group_q));
      assume (`SAME(s2_info_q));
      assume (`SAME(s2_cost_q));
      assume (`SAME(s3_group_q));
      assume (`SAME(s3_info_q));
      assume (`SAME(s3_cost_q));
      assume (`SAME(s4_group_q));
      assume (`SAME(s4_info_q));
      assume (`SAME(s4_cost_q));
      assume (`SAME(s4_sum_near_q));
      assume (`SAME(s4_sum_far_q));
      assume (`SAME(s4_sum_both_q));
      assume (`SAME(s5_group_q));
      assume (`SAME(s5_info_q));
      assume (`SAME(s5_cost_q));
      assume (`SAME(s3_bitmap_q));
      assume (`SAME(s3_fields_q));
      assume (`SAME(s4_bitmap_q));
      assume (`SAME(s4_bitmap_syndrome_q));
      assume (`SAME(s4_fields_q));
      assume (`SAME(s4_fields_syndrome_q));
      assume (`SAME(s5_bitmap_q));
      assume (`SAME(s5_ptr_q));
      assume (`SAME(s5_prof_q));
      assume (`SAME(s5_corr_q));
      assume (`SAME(s5_uncorr_q));
      assume (`SAME(corr_event_q));
    end
  end

  `undef SAME

  // Compare the copies
`ifdef PORTS
  always_comb begin
    assert (orig_tbl_done == mut_tbl_done);
    assert (orig_tbl_rd_bitmap == mut_tbl_rd_bitmap);
    assert (orig_tbl_rd_ptr == mut_tbl_rd_ptr);
    assert (orig_tbl_rd_prof == mut_tbl_rd_prof);
    assert (orig_tbl_rd_corr == mut_tbl_rd_corr);
    assert (orig_tbl_rd_uncorr == mut_tbl_rd_uncorr);
    assert (orig_corr_event == mut_corr_event);
    assert (orig_s4_valid == mut_s4_valid);
    assert (orig_lookup_bitmap == mut_lookup_bitmap);
    assert (orig_lookup_prof == mut_lookup_prof);
    assert (orig_cost_sums == mut_cost_sums);
    assert (orig_s5_valid == mut_s5_valid);
    assert (orig_s5_error == mut_s5_error);
    assert (orig_s5_bitmap == mut_s5_bitmap);
    assert (orig_s5_group == mut_s5_group);
    assert (orig_s5_info == mut_s5_info);
    assert (orig_s5_cost == mut_s5_cost);
    assert (orig_s5_ptr == mut_s5_ptr);
  end
`else
  // Mark the table reads as they leave S5
  logic [4:0] read_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[3:0], s0_tbl_q & ~s0_write_q};
    end
  end

  // Compare each output only where mca samples it
  // The register block loads the read result on tbl_done of a read (its
  // tbl_load), the admission unit and the profile lookup take the S4 outputs
  // under s4_valid and the S5 outputs under s5_valid. The flags and the
  // descriptor fields are compared in every cycle.
  always_comb begin
    assert (orig_tbl_done == mut_tbl_done);
    assert (orig_corr_event == mut_corr_event);
    assert (orig_s4_valid == mut_s4_valid);
    assert (orig_cost_sums == mut_cost_sums);
    assert (orig_s5_valid == mut_s5_valid);
    assert (orig_s5_group == mut_s5_group);
    assert (orig_s5_info == mut_s5_info);
    assert (orig_s5_cost == mut_s5_cost);

    if (orig_tbl_done && read_q[4]) begin
      assert (orig_tbl_rd_bitmap == mut_tbl_rd_bitmap);
      assert (orig_tbl_rd_ptr == mut_tbl_rd_ptr);
      assert (orig_tbl_rd_prof == mut_tbl_rd_prof);
      assert (orig_tbl_rd_corr == mut_tbl_rd_corr);
      assert (orig_tbl_rd_uncorr == mut_tbl_rd_uncorr);
    end

    if (orig_s4_valid) begin
      assert (orig_lookup_bitmap == mut_lookup_bitmap);
      assert (orig_lookup_prof == mut_lookup_prof);
    end

    if (orig_s5_valid) begin
      assert (orig_s5_error == mut_s5_error);
      assert (orig_s5_bitmap == mut_s5_bitmap);
      assert (orig_s5_ptr == mut_s5_ptr);
    end
  end
`endif

endmodule

`default_nettype wire
