// AHB-Lite slave

`default_nettype none

module mca_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pin_n,
  input  logic        core_down,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // Bit 0 only tells SEQ from NONSEQ and IDLE from BUSY, which are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        br_req,
  output logic        br_write,
  output logic [15:2] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic        br_err,
  input  logic        br_ready
);

  logic        ready_q;
  logic        resp_q;
  logic        pend_q;
  logic        req_q;
  logic        rdvalid_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] rdata_q;

  logic        start;
  logic        shape_ok;
  logic        addr_clk;
  logic        rdata_clk;

  // Decode the address phase
  assign start    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign shape_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // Track the data phase
  // ready_q and resp_q encode the response: a wait state (0, 0), the first
  // ERROR cycle (0, 1), the second (1, 1) and an OKAY end or idle (1, 0).
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      resp_q    <= 1'b0;
      pend_q    <= 1'b0;
      req_q     <= 1'b0;
      rdvalid_q <= 1'b0;
    end else if (start) begin
      ready_q   <= 1'b0;
      resp_q    <= ~shape_ok | core_down;
      pend_q    <= shape_ok & ~core_down;
      req_q     <= shape_ok & ~core_down & br_ready;
      rdvalid_q <= 1'b0;
    end else if (pend_q) begin
      if (core_down) begin
        resp_q <= 1'b1;
        pend_q <= 1'b0;
        req_q  <= 1'b0;
      end else if (!req_q) begin
        req_q <= br_ready;
      end else if (br_ack) begin
        ready_q   <= ~br_err;
        resp_q    <= br_err;
        pend_q    <= 1'b0;
        req_q     <= 1'b0;
        rdvalid_q <= ~write_q & ~br_err;
      end
    end else begin
      ready_q   <= 1'b1;
      rdvalid_q <= 1'b0;
      resp_q    <= resp_q & ~ready_q;
    end
  end

  // Hold the address phase
  mca_icg u_icg_addr (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    write_q <= ahb_hwrite;
    addr_q  <= ahb_haddr[15:2];
  end

  // Capture read data
  mca_icg u_icg_rdata (
    .clk     (clk),
    .en      (br_ack),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= br_rdata;
  end

  assign ahb_hrdata = rdata_q & {32{rdvalid_q}};
  assign ahb_hresp  = resp_q;

  // Keep HREADYOUT high while the pin holds the slave in reset, and low from
  // the pin's rise until the synchronized reset releases the slave.
  assign ahb_hreadyout = rst_pin_n ? (ready_q & ~rst) : 1'b1;

  // Request to the bridge
  // Write data is taken straight from the bus, which holds it through the
  // wait states of the data phase.
  assign br_req   = req_q;
  assign br_write = write_q;
  assign br_addr  = addr_q;
  assign br_wdata = ahb_hwdata;

endmodule

`default_nettype wire
