// Admission profiles

`default_nettype none

module mca_profile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        prof_we,
  input  logic [3:0]  prof_idx,
  input  logic [1:0]  prof_field,
  input  logic [15:0] prof_wdata,
  input  logic [3:0]  prof_rd_idx,
  output logic [15:0] prof_rd_floor,
  output logic [13:0] prof_rd_limit,
  output logic [6:0]  prof_rd_min,
  input  logic [3:0]  lookup_idx,
  output logic [15:0] lookup_floor,
  output logic [13:0] lookup_limit,
  output logic [6:0]  lookup_min
);

  logic [15:0][15:0] floor_all;
  logic [15:0][13:0] limit_all;
  logic [15:0][6:0]  min_all;

  // Write each field behind its own clock gate
  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic floor_clk;
    logic limit_clk;
    logic min_clk;
    logic here;
    logic [15:0] floor_q;
    logic [13:0] limit_q;
    logic [6:0]  min_q;

    assign here = prof_we & (prof_idx == 4'(p));

    mca_icg u_floor_gate (
      .clk     (clk),
      .en      (rst | (here & (prof_field == 2'd0))),
      .test_en (scan_en),
      .gclk    (floor_clk)
    );

    mca_icg u_limit_gate (
      .clk     (clk),
      .en      (rst | (here & (prof_field == 2'd1))),
      .test_en (scan_en),
      .gclk    (limit_clk)
    );

    mca_icg u_min_gate (
      .clk     (clk),
      .en      (rst | (here & (prof_field == 2'd2))),
      .test_en (scan_en),
      .gclk    (min_clk)
    );

    always_ff @(posedge floor_clk) begin
      if (rst) begin
        floor_q <= 16'd0;
      end else begin
        floor_q <= prof_wdata;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (rst) begin
        limit_q <= 14'd0;
      end else begin
        limit_q <= prof_wdata[13:0];
      end
    end

    always_ff @(posedge min_clk) begin
      if (rst) begin
        min_q <= 7'd0;
      end else begin
        min_q <= prof_wdata[6:0];
      end
    end

    assign floor_all[p] = floor_q;
    assign limit_all[p] = limit_q;
    assign min_all[p] = min_q;
  end

  // Read back and look up in S4
  assign prof_rd_floor = floor_all[prof_rd_idx];
  assign prof_rd_limit = limit_all[prof_rd_idx];
  assign prof_rd_min = min_all[prof_rd_idx];
  assign lookup_floor = floor_all[lookup_idx];
  assign lookup_limit = limit_all[lookup_idx];
  assign lookup_min = min_all[lookup_idx];

endmodule

`default_nettype wire
