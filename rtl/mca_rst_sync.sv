// Reset synchronizer

`default_nettype none

module mca_rst_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage_n;

  // Chain the stages QN to D
  // Each stage stores the inverse of the one before it, so the reset goes to
  // the clear pin of even stages and to the preset pin of odd ones. Every
  // stage then resets to the opposite of its released value, with no
  // inverter between the flops.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic d;

    if (i == 0) begin : g_first
      assign d = 1'b1;
    end else begin : g_next
      assign d = stage_n[i-1];
    end

    if (i % 2 == 0) begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_stage (
        .CLK    (clk),
        .D      (d),
        .RESETN (rst_pin_n),
        .SETN   (1'b1),
        .QN     (stage_n[i])
      );
    end else begin : g_preset
      DFFASRHQNx1_ASAP7_75t_R u_stage (
        .CLK    (clk),
        .D      (d),
        .RESETN (1'b1),
        .SETN   (rst_pin_n),
        .QN     (stage_n[i])
      );
    end
  end

  // Invert the output of an odd chain, whose last QN is low when released
  if (STAGES % 2 == 0) begin : g_even
    assign rst_n = stage_n[STAGES-1];
  end else begin : g_odd
    assign rst_n = ~stage_n[STAGES-1];
  end

endmodule

`default_nettype wire
