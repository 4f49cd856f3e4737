// Reset synchronizer, test model

`timescale 1ps/1ps
`default_nettype none

// This is a model of metastability resolution for simulation, not a model of
// the cells. The reset asserts at once. When the pin rose less than 40 ps
// before the clock edge, or rises in the edge's own time step before the
// first stage samples it, that stage settles at random to the reset value or
// the released one. The choice comes from $urandom, so a run is repeated
// exactly by its seed.
module mca_rst_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  localparam longint WINDOW_PS = 40;

  logic [STAGES-1:0] stage;
  logic              pin_seen;
  logic              first;
  longint            rose_at = -1000000;
  int                resolved = 0;

  // Record the time of each release
  always @(rst_pin_n) begin
    if (rst_pin_n !== pin_seen) begin
      pin_seen = rst_pin_n;
      if (rst_pin_n) begin
        rose_at = $time;
      end
    end
  end

  // Shift in the release, resolving one inside the window at random
  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= '0;
    end else begin
      first = 1'b1;
      if (!pin_seen || $time - rose_at < WINDOW_PS) begin
        first = $urandom_range(1) != 0;
        resolved++;
      end
      stage[0] <= first;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign rst_n = stage[STAGES-1];

endmodule

`default_nettype wire
