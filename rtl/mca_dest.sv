// Destination slice

`default_nettype none

module mca_dest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        check_clk,
  input  logic        ret_hit,
  input  logic [8:0]  ret_amount,
  input  logic        deq_hit,
  input  logic [8:0]  deq_amount,
  input  logic        member,
  input  logic [67:0] credit_limits,
  input  logic [59:0] depth_limits,
  input  logic        pass,
  input  logic        keep,
  input  logic [8:0]  charge,
  output logic        ok0,
  output logic        ok1,
  output logic [15:0] credit,
  output logic [13:0] depth,
  output logic        deq_err
);

  logic               counter_clk;
  logic               admitted;
  logic [8:0]         ret;
  logic [8:0]         deq;
  logic [16:0]        credit_sum;
  logic signed [14:0] depth_left;
  logic [15:0]        credit_kept;
  logic [15:0]        credit_charged;
  logic [13:0]        depth_kept;
  logic [13:0]        depth_charged;
  logic [3:0]         credit_pass;
  logic [3:0]         depth_pass;
  logic [3:0]         both_pass;
  logic [15:0]        credit_q;
  logic [13:0]        depth_q;
  logic               ok0_q;
  logic               ok1_q;

  // Take own admission of the packet in S7
  assign admitted = pass & keep;

  // Apply own return and dequeue
  assign ret = ret_amount & {9{ret_hit}};
  assign deq = deq_amount & {9{deq_hit}};
  assign credit_sum = {1'b0, credit_q} + {8'd0, ret};
  assign depth_left = signed'({1'b0, depth_q}) - signed'({6'd0, deq});

  // Compare with the four limits. The top bit of a limit marks one that can
  // never pass, which keeps the saturation and the floor out of the compare.
  for (genvar j = 0; j < 4; j++) begin : g_check
    logic [16:0] credit_limit;
    logic [14:0] depth_limit;

    assign credit_limit = credit_limits[17*j +: 17];
    assign depth_limit = depth_limits[15*j +: 15];
    assign credit_pass[j] = ~credit_limit[16] & (credit_sum >= {1'b0, credit_limit[15:0]});
    assign depth_pass[j] = ~depth_limit[14] & (depth_left <= signed'({1'b0, depth_limit[13:0]}));
  end

  assign both_pass = credit_pass & depth_pass;

  // Form the counters with and without the charge, and let own admission
  // select last, because keep reaches every slice late. A charge follows a
  // passed check, so neither charged sum can wrap where it is selected.
  assign credit_kept = credit_sum[16] ? 16'hffff : credit_sum[15:0];
  assign credit_charged = credit_sum[16] ? ~{7'd0, charge} : credit_q + {7'd0, ret} - {7'd0, charge};
  assign depth_kept = depth_left[14] ? 14'd0 : depth_left[13:0];
  assign depth_charged = depth_left[14] ? {5'd0, charge} : depth_q - {5'd0, deq} + {5'd0, charge};

  // Update the counters
  mca_icg u_counter_gate (
    .clk     (clk),
    .en      (rst | ret_hit | deq_hit | admitted),
    .test_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      credit_q <= 16'd0;
      depth_q <= 14'd0;
    end else begin
      credit_q <= admitted ? credit_charged : credit_kept;
      depth_q <= admitted ? depth_charged : depth_kept;
    end
  end

  // Select the pass bits by own admission of the packet two ahead
  always_ff @(posedge check_clk) begin
    if (rst) begin
      ok0_q <= 1'b0;
      ok1_q <= 1'b0;
    end else begin
      ok0_q <= member & (admitted ? both_pass[2] : both_pass[0]);
      ok1_q <= member & (admitted ? both_pass[3] : both_pass[1]);
    end
  end

  // Drive the outputs
  assign ok0 = ok0_q;
  assign ok1 = ok1_q;
  assign credit = credit_q;
  assign depth = depth_q;
  assign deq_err = deq_hit & depth_left[14];

endmodule

`default_nettype wire
