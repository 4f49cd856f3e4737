// Admission

`default_nettype none

module mca_admit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // S4: thresholds and count
  input  logic        s4_valid,
  input  logic [63:0] lookup_bitmap,
  input  logic [15:0] floor,
  input  logic [13:0] limit,
  input  logic [6:0]  minimum,
  input  logic [39:0] cost_sums,
  // S5: broadcast to the slices
  input  logic        s5_valid,
  input  logic        s5_error,
  input  logic [10:0] s5_group,
  input  logic [51:0] s5_info,
  input  logic [8:0]  s5_cost,
  input  logic [15:0] s5_ptr,
  output logic        check_clk,
  output logic [67:0] credit_limits,
  output logic [59:0] depth_limits,
  // S6: admission loop
  input  logic [63:0] ok0,
  input  logic [63:0] ok1,
  // S7: charge, pool entry, output record
  output logic [63:0] pass,
  output logic        keep,
  output logic [8:0]  charge,
  output logic        alloc,
  output logic [10:0] alloc_group,
  output logic [15:0] alloc_ptr,
  input  logic [6:0]  alloc_entry,
  output logic        leave_drop,
  output logic        drop_valid,
  output logic        drop_reason,
  output logic [2:0]  drop_tc,
  // S8: to the output queue
  output logic        record_valid,
  output logic [63:0] record_desc,
  output logic [63:0] record_bitmap,
  output logic [15:0] record_ptr
);

  // Count the set bits of a word: four-bit counts from a table, then a
  // balanced tree of adders. The table keeps synthesis from merging the
  // whole tree into one long multi-operand sum.
  function automatic logic [2:0] count4(input logic [3:0] bits);
    case (bits)
      4'b0000:                            return 3'd0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: return 3'd1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: return 3'd3;
      4'b1111:                            return 3'd4;
      default:                            return 3'd2;
    endcase
  endfunction

  function automatic logic [6:0] popcount64(input logic [63:0] bits);
    logic [2:0] sum2 [16];
    logic [3:0] sum3 [8];
    logic [4:0] sum4 [4];
    logic [5:0] sum5 [2];
    for (int i = 0; i < 16; i++) begin
      sum2[i] = count4(bits[4*i +: 4]);
    end
    for (int i = 0; i < 8; i++) begin
      sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum3[2*i]} + {1'b0, sum3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum5[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    return {1'b0, sum5[0]} + {1'b0, sum5[1]};
  endfunction

  // S5 registers
  logic        s5_clk;
  logic [67:0] s5_credit_limits_q;
  logic [59:0] s5_depth_limits_q;
  logic [6:0]  s5_need_q;
  logic [6:0]  s5_count_q;

  // S6 registers
  logic        s6_clk;
  logic        s6_valid_q;
  logic        s6_error_q;
  logic [6:0]  s6_need_q;
  logic [6:0]  s6_count_q;
  logic [10:0] s6_group_q;
  logic [51:0] s6_info_q;
  logic [8:0]  s6_cost_q;
  logic [15:0] s6_ptr_q;

  // S7 registers
  logic        loop_clk;
  logic        s7_clk;
  logic        s7_valid_q;
  logic [63:0] s7_pass_q;
  logic        s7_keep_q;
  logic        s7_pruned_q;
  logic        s7_error_q;
  logic [10:0] s7_group_q;
  logic [51:0] s7_info_q;
  logic [8:0]  s7_cost_q;
  logic [15:0] s7_ptr_q;

  // S8 registers
  logic        s8_clk;
  logic        s8_valid_q;
  logic [63:0] s8_desc_q;
  logic [63:0] s8_bitmap_q;
  logic [15:0] s8_ptr_q;
  logic        drop_valid_q;
  logic        drop_reason_q;
  logic [2:0]  drop_tc_q;

  // Form the four limits in S4. Bit 0 of the index adds the cost of the
  // packet one ahead, bit 1 the cost of the packet two ahead.
  mca_icg u_s5_gate (
    .clk     (clk),
    .en      (s4_valid),
    .test_en (scan_en),
    .gclk    (s5_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_threshold
    logic [9:0]         cost_sum;
    logic [17:0]        credit_need;
    logic signed [14:0] depth_room;

    assign cost_sum = cost_sums[10*j +: 10];
    assign credit_need = {2'd0, floor} + {8'd0, cost_sum};
    assign depth_room = signed'({1'b0, limit}) - signed'({5'd0, cost_sum});

    always_ff @(posedge s5_clk) begin
      s5_credit_limits_q[17*j +: 17] <= {|credit_need[17:16], credit_need[15:0]};
      s5_depth_limits_q[15*j +: 15] <= depth_room;
    end
  end

  // Register the minimum and the table count
  always_ff @(posedge s5_clk) begin
    s5_need_q <= (minimum == 7'd0) ? 7'd1 : minimum;
    s5_count_q <= popcount64(lookup_bitmap);
  end

  // Broadcast the limits to the slices
  assign credit_limits = s5_credit_limits_q;
  assign depth_limits = s5_depth_limits_q;

  // Carry S5 while the slices form ok0 and ok1. A table error needs 127
  // destinations, so the loop never keeps that packet.
  mca_icg u_check_gate (
    .clk     (clk),
    .en      (rst | s5_valid),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  mca_icg u_s6_gate (
    .clk     (clk),
    .en      (s5_valid),
    .test_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid;
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_error_q <= s5_error;
    s6_need_q <= s5_error ? 7'h7f : s5_need_q;
    s6_count_q <= s5_count_q;
    s6_group_q <= s5_group;
    s6_info_q <= s5_info;
    s6_cost_q <= s5_cost;
    s6_ptr_q <= s5_ptr;
  end

  // Close the admission loop. Both outcomes of the packet ahead are counted,
  // and its registered keep picks one at the end of the cycle.
  logic [63:0] kept_pass;
  logic [63:0] dropped_pass;
  logic [6:0]  kept_count;
  logic [6:0]  dropped_count;
  logic [6:0]  need;
  logic        kept_keep;
  logic        dropped_keep;
  logic        kept_pruned;
  logic        dropped_pruned;

  assign need = s6_valid_q ? s6_need_q : 7'h7f;
  assign kept_pass = (s7_pass_q & ok1) | (~s7_pass_q & ok0);
  assign dropped_pass = ok0;
  assign kept_count = popcount64(kept_pass);
  assign dropped_count = popcount64(dropped_pass);
  assign kept_keep = kept_count >= need;
  assign dropped_keep = dropped_count >= need;
  assign kept_pruned = kept_count != s6_count_q;
  assign dropped_pruned = dropped_count != s6_count_q;

  // Clock the loop while a packet is in S6 or keep is still high
  mca_icg u_loop_gate (
    .clk     (clk),
    .en      (rst | s6_valid_q | s7_keep_q),
    .test_en (scan_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      s7_pass_q <= 64'd0;
      s7_keep_q <= 1'b0;
      s7_pruned_q <= 1'b0;
    end else if (s7_keep_q) begin
      s7_pass_q <= kept_pass;
      s7_keep_q <= kept_keep;
      s7_pruned_q <= kept_pruned;
    end else begin
      s7_pass_q <= dropped_pass;
      s7_keep_q <= dropped_keep;
      s7_pruned_q <= dropped_pruned;
    end
  end

  mca_icg u_s7_gate (
    .clk     (clk),
    .en      (s6_valid_q),
    .test_en (scan_en),
    .gclk    (s7_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid_q <= 1'b0;
    end else begin
      s7_valid_q <= s6_valid_q;
    end
  end

  always_ff @(posedge s7_clk) begin
    s7_error_q <= s6_error_q;
    s7_group_q <= s6_group_q;
    s7_info_q <= s6_info_q;
    s7_cost_q <= s6_cost_q;
    s7_ptr_q <= s6_ptr_q;
  end

  // Charge and allocate in S7
  assign pass = s7_pass_q;
  assign keep = s7_keep_q;
  assign charge = s7_cost_q;
  assign alloc = s7_valid_q & s7_keep_q & s7_pruned_q;
  assign alloc_group = s7_group_q;
  assign alloc_ptr = s7_ptr_q;
  assign leave_drop = s7_valid_q & ~s7_keep_q;

  // Register the output record and the drop
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid_q <= 1'b0;
      drop_valid_q <= 1'b0;
    end else begin
      s8_valid_q <= s7_valid_q & s7_keep_q;
      drop_valid_q <= leave_drop;
    end
  end

  mca_icg u_s8_gate (
    .clk     (clk),
    .en      (s7_valid_q),
    .test_en (scan_en),
    .gclk    (s8_clk)
  );

  // Rewrite the group field of a pruned packet with its pool entry
  always_ff @(posedge s8_clk) begin
    if (s7_pruned_q) begin
      s8_desc_q <= {s7_info_q, 1'b1, 4'd0, alloc_entry};
    end else begin
      s8_desc_q <= {s7_info_q, 1'b0, s7_group_q};
    end
    s8_bitmap_q <= s7_pass_q;
    s8_ptr_q <= s7_ptr_q;
    drop_reason_q <= s7_error_q;
    drop_tc_q <= s7_info_q[2:0];
  end

  // Drive the outputs
  assign record_valid = s8_valid_q;
  assign record_desc = s8_desc_q;
  assign record_bitmap = s8_bitmap_q;
  assign record_ptr = s8_ptr_q;
  assign drop_valid = drop_valid_q;
  assign drop_reason = drop_reason_q;
  assign drop_tc = drop_tc_q;

endmodule

`default_nettype wire
