// Configuration clock-crossing bridge

`default_nettype none

module mca_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        br_req,
  input  logic        br_write,
  input  logic [15:2] br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic [31:0] br_rdata,
  output logic        br_err,
  output logic        br_ready,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  // Fabric half
  logic        req_q;
  logic [4:0]  hold_q;
  logic        hold_clk;
  logic        launch;
  logic        launch_clk;
  logic        ack_sync;
  logic        busy_sync;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;

  // Core half
  logic        req_sync;
  logic        busy_q;
  logic        work_q;
  logic        ack_q;
  logic        done_clk;
  logic [31:0] rdata_q;
  logic        err_q;

  // Synchronize the core half's flags
  mca_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  mca_sync u_busy_sync (
    .clk (fab_clk),
    .d   (busy_q),
    .q   (busy_sync)
  );

  // Count the hold after a fabric reset
  // The core half may still be working on a request that the reset cut
  // short, and its busy flag needs a few cycles to come back through the
  // synchronizer, so no request is raised for 16 cycles.
  mca_icg u_icg_hold (
    .clk     (fab_clk),
    .en      (fab_rst | ~hold_q[4]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (fab_rst) begin
      hold_q <= '0;
    end else begin
      hold_q <= hold_q + 5'd1;
    end
  end

  assign br_ready = hold_q[4] & ~req_q & ~ack_sync & ~busy_sync;

  // Run the request
  // The slave raises br_req only while br_ready is high, and drops it
  // without an acknowledge when it gives up on a core in reset.
  assign launch = br_req & ~req_q;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (ack_sync | ~br_req) begin
      req_q <= 1'b0;
    end
  end

  assign br_ack = req_q & ack_sync;

  // Hold the request fields
  // These flops have no reset, so a fabric reset can't change them while
  // the core half reads them.
  mca_icg u_icg_launch (
    .clk     (fab_clk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    write_q <= br_write;
    addr_q  <= br_addr;
    wdata_q <= br_wdata;
  end

  assign acc_write = write_q;
  assign acc_addr  = addr_q;
  assign acc_wdata = wdata_q;

  // Synchronize the request
  mca_sync u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // Serve the request
  // busy_q resets high, so after a core reset nothing is served until the
  // request has been seen low. It falls only once the request is low with
  // no access under way, which retires the acknowledge as well.
  assign acc_valid = req_sync & ~busy_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy_q <= 1'b1;
      work_q <= 1'b0;
      ack_q  <= 1'b0;
    end else begin
      busy_q <= req_sync | work_q;
      work_q <= acc_valid | (work_q & ~acc_done);
      ack_q  <= acc_done | (ack_q & req_sync);
    end
  end

  // Hold the answer
  mca_icg u_icg_done (
    .clk     (core_clk),
    .en      (acc_done),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    rdata_q <= acc_rdata;
    err_q   <= acc_err;
  end

  assign br_rdata = rdata_q;
  assign br_err   = err_q;

endmodule

`default_nettype wire
