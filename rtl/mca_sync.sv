// Two-flop synchronizer

`default_nettype none

module mca_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Chain QN to D so that the second stage gives the true level back.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic stage0_n;

    DFFHQNx1_ASAP7_75t_R u_stage0 (
      .CLK (clk),
      .D   (d[b]),
      .QN  (stage0_n)
    );

    DFFHQNx1_ASAP7_75t_R u_stage1 (
      .CLK (clk),
      .D   (stage0_n),
      .QN  (q[b])
    );
  end

endmodule

`default_nettype wire
