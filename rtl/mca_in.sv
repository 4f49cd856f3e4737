// Input stage

`default_nettype none

module mca_in #(
  parameter int QUEUE_SLOTS = 11
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  // Bit 11, the pool flag, is ignored on input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        in_ready,
  // Table access slot
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [10:0] tbl_group,
  // Room downstream
  input  logic        out_read,
  input  logic        queue_write,
  input  logic        leave_drop,
  input  logic [7:0]  pool_free_next,
  // S0 register
  output logic        s0_valid,
  output logic        s0_tbl,
  output logic        s0_write,
  output logic [10:0] s0_group,
  output logic [51:0] s0_info,
  output logic [8:0]  s0_cost
);

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_HOLD,
    SLOT_BUSY
  } slot_state_t;

  slot_state_t slot_q;
  slot_state_t slot_next;
  logic        in_ready_q;
  logic        accept;
  logic        take_slot;
  logic [3:0]  held_q;
  logic [3:0]  inflight_q;
  logic [3:0]  held_next;
  logic [3:0]  inflight_next;
  logic        s0_clk;
  logic        s0_valid_q;
  logic        s0_tbl_q;
  logic        s0_write_q;
  logic [10:0] s0_group_q;
  logic [51:0] s0_info_q;
  logic [13:0] length;
  logic [8:0]  blocks;

  assign accept = in_valid & in_ready_q;

  // Hold in_ready low for one cycle per table access, then put the access
  // into S0 in place of a descriptor
  assign take_slot = slot_q == SLOT_HOLD;

  always_comb begin
    slot_next = slot_q;
    case (slot_q)
      SLOT_IDLE: begin
        if (tbl_req) begin
          slot_next = SLOT_HOLD;
        end
      end
      SLOT_HOLD: begin
        slot_next = SLOT_BUSY;
      end
      default: begin
        if (!tbl_req) begin
          slot_next = SLOT_IDLE;
        end
      end
    endcase
  end

  // Count the descriptors held, from accept to the queue read or the drop,
  // and those in flight, from accept to the queue write or the drop
  assign held_next = held_q + {3'd0, accept} - {3'd0, leave_drop} - {3'd0, out_read};
  assign inflight_next = inflight_q + {3'd0, accept} - {3'd0, leave_drop} - {3'd0, queue_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= SLOT_IDLE;
      in_ready_q <= 1'b0;
      held_q <= 4'd0;
      inflight_q <= 4'd0;
      s0_valid_q <= 1'b0;
      s0_tbl_q <= 1'b0;
    end else begin
      slot_q <= slot_next;
      in_ready_q <= (slot_next != SLOT_HOLD)
                    && (held_next < 4'(QUEUE_SLOTS))
                    && (pool_free_next > {4'd0, inflight_next});
      held_q <= held_next;
      inflight_q <= inflight_next;
      s0_valid_q <= accept;
      s0_tbl_q <= take_slot;
    end
  end

  // Register the input
  mca_icg u_s0_gate (
    .clk     (clk),
    .en      (accept | take_slot),
    .test_en (scan_en),
    .gclk    (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    if (take_slot) begin
      s0_write_q <= tbl_write;
      s0_group_q <= tbl_group;
    end else begin
      s0_write_q <= 1'b0;
      s0_group_q <= in_desc[10:0];
    end
    s0_info_q <= in_desc[63:12];
  end

  // Compute the cost in 64-byte blocks, at least one
  assign length = s0_info_q[16:3];
  assign blocks = {1'b0, length[13:6]} + {8'd0, |length[5:0]};

  assign in_ready = in_ready_q;
  assign s0_valid = s0_valid_q;
  assign s0_tbl = s0_tbl_q;
  assign s0_write = s0_write_q;
  assign s0_group = s0_group_q;
  assign s0_info = s0_info_q;
  assign s0_cost = blocks | {8'd0, length == 14'd0};

endmodule

`default_nettype wire
