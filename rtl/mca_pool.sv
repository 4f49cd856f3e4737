// Pool of pruned bitmaps

`default_nettype none

module mca_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // S7 allocation and write
  input  logic        alloc,
  input  logic [63:0] wr_bitmap,
  input  logic [10:0] wr_group,
  input  logic [15:0] wr_ptr,
  output logic [6:0]  alloc_entry,
  input  logic        inj_enable,
  input  logic [14:0] inj_check,
  input  logic [6:0]  inj_bitmap_bit,
  input  logic [5:0]  inj_fields_bit,
  // Read link
  input  logic        req_valid,
  input  logic [6:0]  req_idx,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_bitmap,
  output logic [10:0] rsp_group,
  output logic [15:0] rsp_ptr,
  output logic        rsp_err,
  // Free entries
  output logic [7:0]  free_count,
  output logic [7:0]  free_next,
  output logic        corr_event
);

  // Find the first two free entries in a binary tree whose leaves, nodes 128
  // to 255, are the entries
  function automatic logic [13:0] first_two(input logic [127:0] vec);
    logic       one [1:255];
    logic       two [1:255];
    logic [6:0] first [1:255];
    logic [6:0] second [1:255];
    for (int n = 128; n < 256; n++) begin
      one[n] = vec[n-128];
      two[n] = 1'b0;
      first[n] = 7'(n - 128);
      second[n] = 7'(n - 128);
    end
    for (int n = 127; n >= 1; n--) begin
      one[n] = one[2*n] | one[2*n+1];
      two[n] = two[2*n] | two[2*n+1] | (one[2*n] & one[2*n+1]);
      first[n] = one[2*n] ? first[2*n] : first[2*n+1];
      if (two[2*n]) begin
        second[n] = second[2*n];
      end else if (one[2*n]) begin
        second[n] = first[2*n+1];
      end else begin
        second[n] = second[2*n+1];
      end
    end
    return {first[1], second[1]};
  endfunction

  // Free list
  logic         free_clk;
  logic         candidate_clk;
  logic [127:0] free_q;
  logic [7:0]   free_count_q;
  logic         free_changed_q;
  logic [6:0]   first_free_q;
  logic [6:0]   second_free_q;
  logic         last_alloc_q;
  logic [6:0]   last_entry_q;
  logic [13:0]  candidates;
  logic [127:0] alloc_mask;
  logic [127:0] release_mask;

  // Request buffer
  logic [1:0]   req_count_q;
  logic [6:0]   req_head_q;
  logic [6:0]   req_tail_q;
  logic         req_ready_q;
  logic         req_accept;
  logic         read_start;
  logic         was_free;
  logic         entry_release;
  logic [1:0]   req_left;
  logic [1:0]   req_count_next;

  // Read pipeline
  logic         raw_clk;
  logic         rsp_clk;
  logic         rd_valid_q;
  logic         rd_free_q;
  logic         raw_valid_q;
  logic         raw_free_q;
  logic [63:0]  raw_bitmap_q;
  logic [41:0]  raw_fields_q;
  logic         rsp_valid_q;
  logic [63:0]  rsp_bitmap_q;
  logic [10:0]  rsp_group_q;
  logic [15:0]  rsp_ptr_q;
  logic         rsp_err_q;
  logic         corr_event_q;

  // Pool macros
  logic         ram_ce;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_wd_a;
  logic [63:0]  ram_wd_b;
  logic [63:0]  ram_rd_a;
  // The top 22 bits of word B are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  ram_rd_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   bitmap_check;
  logic [6:0]   fields_check;
  logic [63:0]  bitmap_flip;
  logic [26:0]  fields_flip;

  // Take the first candidate unless the previous cycle took that entry. The
  // choice goes by index, because an entry freed below the candidates can
  // move the entry just taken to the second place.
  assign alloc_entry = (last_alloc_q && first_free_q == last_entry_q) ? second_free_q : first_free_q;

  // Update the free vector and count
  assign alloc_mask = {127'd0, alloc} << alloc_entry;
  // Gate the release mask by its enable. The head pointer has no reset, and a
  // shift by an unknown amount would make the whole free vector unknown in a
  // four-state simulation after reset.
  assign release_mask = entry_release ? (128'd1 << req_head_q) : 128'd0;
  assign free_next = free_count_q - {7'd0, alloc} + {7'd0, entry_release};

  mca_icg u_free_gate (
    .clk     (clk),
    .en      (rst | alloc | entry_release),
    .test_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      free_q <= '1;
      free_count_q <= 8'd128;
    end else begin
      free_q <= (free_q & ~alloc_mask) | release_mask;
      free_count_q <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_changed_q <= 1'b0;
      last_alloc_q <= 1'b0;
    end else begin
      free_changed_q <= alloc | entry_release;
      last_alloc_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      last_entry_q <= alloc_entry;
    end
  end

  // Register the candidates one cycle behind the free vector
  assign candidates = first_two(free_q);

  mca_icg u_candidate_gate (
    .clk     (clk),
    .en      (rst | free_changed_q),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      first_free_q <= 7'd0;
      second_free_q <= 7'd1;
    end else begin
      first_free_q <= candidates[13:7];
      second_free_q <= candidates[6:0];
    end
  end

  // Buffer the requests and read in a cycle without an S7 write
  assign req_accept = req_valid & req_ready_q;
  assign read_start = (req_count_q != 2'd0) & ~alloc;
  assign was_free = free_q[req_head_q];
  assign entry_release = read_start & ~was_free;
  assign req_left = req_count_q - {1'b0, read_start};
  assign req_count_next = req_left + {1'b0, req_accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      req_count_q <= 2'd0;
      req_ready_q <= 1'b0;
    end else begin
      req_count_q <= req_count_next;
      req_ready_q <= req_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      req_head_q <= (req_count_q == 2'd2) ? req_tail_q : req_idx;
    end else if (req_accept && req_count_q == 2'd0) begin
      req_head_q <= req_idx;
    end
    if (req_accept && req_left == 2'd1) begin
      req_tail_q <= req_idx;
    end
  end

  assign req_ready = req_ready_q;

  // Encode the write words and inject errors
  mca_ecc_enc #(
    .DATA_W  (64),
    .CHECK_W (8)
  ) u_bitmap_enc (
    .data  (wr_bitmap),
    .check (bitmap_check)
  );

  mca_ecc_enc #(
    .DATA_W  (27),
    .CHECK_W (7)
  ) u_fields_enc (
    .data  ({wr_ptr, wr_group}),
    .check (fields_check)
  );

  assign bitmap_flip = {63'd0, inj_enable & inj_bitmap_bit[6]} << inj_bitmap_bit[5:0];
  assign fields_flip = {26'd0, inj_enable & inj_fields_bit[5]} << inj_fields_bit[4:0];

  assign ram_ce = alloc | read_start;
  assign ram_addr = alloc ? alloc_entry : req_head_q;
  assign ram_wd_a = wr_bitmap ^ bitmap_flip;
  assign ram_wd_b = {22'd0,
                     fields_check ^ (inj_check[14:8] & {7{inj_enable}}),
                     bitmap_check ^ (inj_check[7:0] & {8{inj_enable}}),
                     {wr_ptr, wr_group} ^ fields_flip};

  mca_sram_128x64 u_word_a (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (alloc),
    .addr  (ram_addr),
    .wdata (ram_wd_a),
    .rdata (ram_rd_a)
  );

  mca_sram_128x64 u_word_b (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (alloc),
    .addr  (ram_addr),
    .wdata (ram_wd_b),
    .rdata (ram_rd_b)
  );

  // Register the read data in the cycle it is valid
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
      raw_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read_start;
      raw_valid_q <= rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      rd_free_q <= was_free;
    end
  end

  mca_icg u_raw_gate (
    .clk     (clk),
    .en      (rd_valid_q),
    .test_en (scan_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_free_q <= rd_free_q;
    raw_bitmap_q <= ram_rd_a;
    raw_fields_q <= ram_rd_b[41:0];
  end

  // Decode and correct both words
  logic [7:0]  bitmap_syndrome;
  logic [6:0]  fields_syndrome;
  logic [63:0] bitmap_fixed;
  logic [26:0] fields_fixed;
  logic        bitmap_corr;
  logic        bitmap_uncorr;
  logic        fields_corr;
  logic        fields_uncorr;
  logic        read_error;

  mca_ecc_dec #(
    .DATA_W  (64),
    .CHECK_W (8)
  ) u_bitmap_dec (
    .data          (raw_bitmap_q),
    .check         (raw_fields_q[34:27]),
    .syndrome      (bitmap_syndrome),
    .fix_data      (raw_bitmap_q),
    .fix_syndrome  (bitmap_syndrome),
    .fixed         (bitmap_fixed),
    .corrected     (bitmap_corr),
    .uncorrectable (bitmap_uncorr)
  );

  mca_ecc_dec #(
    .DATA_W  (27),
    .CHECK_W (7)
  ) u_fields_dec (
    .data          (raw_fields_q[26:0]),
    .check         (raw_fields_q[41:35]),
    .syndrome      (fields_syndrome),
    .fix_data      (raw_fields_q[26:0]),
    .fix_syndrome  (fields_syndrome),
    .fixed         (fields_fixed),
    .corrected     (fields_corr),
    .uncorrectable (fields_uncorr)
  );

  // Answer a free entry with an error whatever its stale check bits say
  assign read_error = raw_free_q | bitmap_uncorr | fields_uncorr;

  // Register the response, zero unless valid and without error
  mca_icg u_rsp_gate (
    .clk     (clk),
    .en      (rst | raw_valid_q | rsp_valid_q),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (rst || !raw_valid_q) begin
      rsp_valid_q <= 1'b0;
      rsp_err_q <= 1'b0;
      rsp_bitmap_q <= 64'd0;
      rsp_group_q <= 11'd0;
      rsp_ptr_q <= 16'd0;
      corr_event_q <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b1;
      rsp_err_q <= read_error;
      rsp_bitmap_q <= read_error ? 64'd0 : bitmap_fixed;
      rsp_group_q <= read_error ? 11'd0 : fields_fixed[10:0];
      rsp_ptr_q <= read_error ? 16'd0 : fields_fixed[26:11];
      corr_event_q <= ~raw_free_q & (bitmap_corr | fields_corr);
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_bitmap = rsp_bitmap_q;
  assign rsp_group = rsp_group_q;
  assign rsp_ptr = rsp_ptr_q;
  assign rsp_err = rsp_err_q;
  assign free_count = free_count_q;
  assign corr_event = corr_event_q;

endmodule

`default_nettype wire
