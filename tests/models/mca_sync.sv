// Two-flop synchronizer, test model

`timescale 1ps/1ps
`default_nettype none

// This is a model of metastability resolution for simulation, not a model of
// the cells. When the input changed less than 40 ps before the clock edge,
// or changes in the edge's own time step before the flop samples it, the
// first stage settles at random to the old or the new value. The choice
// comes from $urandom, so a run is repeated exactly by its seed.
module mca_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam longint WINDOW_PS = 40;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic   stage0;
    logic   stage1;
    logic   seen;
    logic   previous;
    longint changed_at = -1000000;
    int     resolved = 0;

    // Record the time and old value of each input change
    always @(d[b]) begin
      if (d[b] !== seen) begin
        previous = seen;
        seen = d[b];
        changed_at = $time;
      end
    end

    // Sample, resolving a change inside the window at random
    // A change that is visible here but not yet recorded happened in this
    // time step, so it counts as a change at the edge.
    always @(posedge clk) begin
      if (d[b] !== seen) begin
        stage0 <= $urandom_range(1) != 0 ? d[b] : seen;
        resolved++;
      end else if ($time - changed_at < WINDOW_PS) begin
        stage0 <= $urandom_range(1) != 0 ? d[b] : previous;
        resolved++;
      end else begin
        stage0 <= d[b];
      end
      stage1 <= stage0;
    end

    assign q[b] = stage1;
  end

endmodule

`default_nettype wire
