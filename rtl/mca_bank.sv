// Group table bank

`default_nettype none

module mca_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] wr_bitmap,
  input  logic [33:0] wr_fields,
  output logic [63:0] rd_bitmap,
  output logic [33:0] rd_fields
);

  logic        row_clk;
  logic        s1_ce_q;
  logic        s1_we_q;
  logic [7:0]  s1_row_q;
  logic        s2_read_q;
  logic [63:0] ram_bitmap;
  logic [33:0] ram_fields;

  // Register the address and enable beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_ce_q <= 1'b0;
      s1_we_q <= 1'b0;
      s2_read_q <= 1'b0;
    end else begin
      s1_ce_q <= select;
      s1_we_q <= select & write;
      s2_read_q <= s1_ce_q & ~s1_we_q;
    end
  end

  mca_icg u_row_gate (
    .clk     (clk),
    .en      (select),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s1_row_q <= row;
  end

  mca_sram_256x64 u_bitmap (
    .clk   (clk),
    .ce    (s1_ce_q),
    .we    (s1_we_q),
    .addr  (s1_row_q),
    .wdata (wr_bitmap),
    .rdata (ram_bitmap)
  );

  mca_sram_256x34 u_fields (
    .clk   (clk),
    .ce    (s1_ce_q),
    .we    (s1_we_q),
    .addr  (s1_row_q),
    .wdata (wr_fields),
    .rdata (ram_fields)
  );

  // Mask the read data for the one-hot mux
  assign rd_bitmap = ram_bitmap & {64{s2_read_q}};
  assign rd_fields = ram_fields & {34{s2_read_q}};

endmodule

`default_nettype wire
