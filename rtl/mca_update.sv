// Credit return and dequeue registers

`default_nettype none

module mca_update #(
  parameter int  NUM_DEST = 64,
  localparam int GROUPS = (NUM_DEST + 3) / 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  crd_valid,
  input  logic [5:0]            crd_dest,
  input  logic [8:0]            crd_amount,
  input  logic                  deq_valid,
  input  logic [5:0]            deq_dest,
  input  logic [8:0]            deq_amount,
  output logic [NUM_DEST-1:0]   ret_hit,
  output logic [GROUPS*9-1:0]   ret_group_amount,
  output logic [NUM_DEST-1:0]   deq_hit,
  output logic [GROUPS*9-1:0]   deq_group_amount
);

  // Register the north pins
  logic       pin_clk_crd;
  logic       pin_clk_deq;
  logic       crd_valid_q;
  logic [5:0] crd_dest_q;
  logic [8:0] crd_amount_q;
  logic       deq_valid_q;
  logic [5:0] deq_dest_q;
  logic [8:0] deq_amount_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_valid_q <= 1'b0;
      deq_valid_q <= 1'b0;
    end else begin
      crd_valid_q <= crd_valid;
      deq_valid_q <= deq_valid;
    end
  end

  mca_icg u_crd_pin_gate (
    .clk     (clk),
    .en      (crd_valid),
    .test_en (scan_en),
    .gclk    (pin_clk_crd)
  );

  mca_icg u_deq_pin_gate (
    .clk     (clk),
    .en      (deq_valid),
    .test_en (scan_en),
    .gclk    (pin_clk_deq)
  );

  always_ff @(posedge pin_clk_crd) begin
    crd_dest_q <= crd_dest;
    crd_amount_q <= crd_amount;
  end

  always_ff @(posedge pin_clk_deq) begin
    deq_dest_q <= deq_dest;
    deq_amount_q <= deq_amount;
  end

  // Decode and register again beside each group of four slices. Groups of
  // four keep the fan-out of each amount bit low enough for the slice adders.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int SIZE = (NUM_DEST - FIRST < 4) ? NUM_DEST - FIRST : 4;

    logic            crd_clk;
    logic            deq_clk;
    logic            crd_here;
    logic            deq_here;
    logic [SIZE-1:0] crd_hit_q;
    logic [SIZE-1:0] deq_hit_q;
    logic [8:0]      crd_amount_group_q;
    logic [8:0]      deq_amount_group_q;

    assign crd_here = crd_valid_q & (crd_dest_q[5:2] == 4'(g));
    assign deq_here = deq_valid_q & (deq_dest_q[5:2] == 4'(g));

    // Clock a group when an update arrives and once more to clear its hit
    mca_icg u_crd_gate (
      .clk     (clk),
      .en      (rst | crd_here | (|crd_hit_q)),
      .test_en (scan_en),
      .gclk    (crd_clk)
    );

    mca_icg u_deq_gate (
      .clk     (clk),
      .en      (rst | deq_here | (|deq_hit_q)),
      .test_en (scan_en),
      .gclk    (deq_clk)
    );

    for (genvar s = 0; s < SIZE; s++) begin : g_slot
      always_ff @(posedge crd_clk) begin
        if (rst) begin
          crd_hit_q[s] <= 1'b0;
        end else begin
          crd_hit_q[s] <= crd_here & (crd_dest_q[1:0] == 2'(s));
        end
      end

      always_ff @(posedge deq_clk) begin
        if (rst) begin
          deq_hit_q[s] <= 1'b0;
        end else begin
          deq_hit_q[s] <= deq_here & (deq_dest_q[1:0] == 2'(s));
        end
      end
    end

    always_ff @(posedge crd_clk) begin
      crd_amount_group_q <= crd_amount_q;
    end

    always_ff @(posedge deq_clk) begin
      deq_amount_group_q <= deq_amount_q;
    end

    assign ret_hit[FIRST +: SIZE] = crd_hit_q;
    assign deq_hit[FIRST +: SIZE] = deq_hit_q;
    assign ret_group_amount[9*g +: 9] = crd_amount_group_q;
    assign deq_group_amount[9*g +: 9] = deq_amount_group_q;
  end

endmodule

`default_nettype wire
