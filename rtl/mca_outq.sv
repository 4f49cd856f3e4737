// Output queue

`default_nettype none

module mca_outq #(
  parameter int ENTRIES = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_desc,
  input  logic [63:0] wr_bitmap,
  input  logic [15:0] wr_ptr,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [63:0] out_desc,
  output logic [63:0] out_bitmap,
  output logic [15:0] out_ptr
);

  localparam int PTR_W = 4;

  logic                          head_clk;
  logic                          out_valid_q;
  logic [63:0]                   out_desc_q;
  logic [63:0]                   out_bitmap_q;
  logic [15:0]                   out_ptr_q;
  logic [PTR_W-1:0]              wr_ptr_q;
  logic [PTR_W-1:0]              rd_ptr_q;
  logic [PTR_W-1:0]              count_q;
  logic [ENTRIES-1:0][143:0]     entry_all;
  logic                          head_open;
  logic                          from_store;
  logic                          bypass;
  logic                          store;
  logic [143:0]                  head_next;

  // Fill the head register, which drives the ports, from the entries or
  // straight from the write
  assign head_open = ~out_valid_q | out_ready;
  assign from_store = head_open & (count_q != '0);
  assign bypass = head_open & (count_q == '0) & wr_valid;
  assign store = wr_valid & ~bypass;

  always_comb begin
    if (from_store) begin
      head_next = entry_all[rd_ptr_q];
    end else if (bypass) begin
      head_next = {wr_desc, wr_bitmap, wr_ptr};
    end else begin
      head_next = 144'd0;
    end
  end

  // Clock the head when it takes a descriptor or must clear to zero
  mca_icg u_head_gate (
    .clk     (clk),
    .en      (rst | (head_open & (out_valid_q | from_store | bypass))),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_desc_q <= 64'd0;
      out_bitmap_q <= 64'd0;
      out_ptr_q <= 16'd0;
    end else begin
      out_valid_q <= from_store | bypass;
      {out_desc_q, out_bitmap_q, out_ptr_q} <= head_next;
    end
  end

  // Write the entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [143:0] data_q;

    mca_icg u_entry_gate (
      .clk     (clk),
      .en      (store & (wr_ptr_q == PTR_W'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {wr_desc, wr_bitmap, wr_ptr};
    end

    assign entry_all[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (store) begin
        wr_ptr_q <= (wr_ptr_q == PTR_W'(ENTRIES - 1)) ? '0 : wr_ptr_q + 1'b1;
      end
      if (from_store) begin
        rd_ptr_q <= (rd_ptr_q == PTR_W'(ENTRIES - 1)) ? '0 : rd_ptr_q + 1'b1;
      end
      count_q <= count_q + PTR_W'(store) - PTR_W'(from_store);
    end
  end

  assign out_valid = out_valid_q;
  assign out_desc = out_desc_q;
  assign out_bitmap = out_bitmap_q;
  assign out_ptr = out_ptr_q;

endmodule

`default_nettype wire
