// Four-state reset check

`timescale 1ns/1ps
`default_nettype none

module xreset_tb;

  localparam int NUM_DEST = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_LIMIT = 200;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Offset the fabric clock so that no edge meets a core edge
  initial begin
    #0.37;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Inputs, every one known from time zero
  logic        in_valid = 1'b0;
  logic [63:0] in_desc = 64'd0;
  logic        out_ready = 1'b1;
  logic        pool_req_valid = 1'b0;
  logic [6:0]  pool_req_idx = 7'd0;
  logic        crd_valid = 1'b0;
  logic [5:0]  crd_dest = 6'd0;
  logic [8:0]  crd_amount = 9'd0;
  logic        deq_valid = 1'b0;
  logic [5:0]  deq_dest = 6'd0;
  logic [8:0]  deq_amount = 9'd0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  // Outputs
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_desc;
  logic [63:0] out_bitmap;
  logic [15:0] out_ptr;
  logic        pool_req_ready;
  logic        pool_rsp_valid;
  logic [63:0] pool_rsp_bitmap;
  logic [10:0] pool_rsp_group;
  logic [15:0] pool_rsp_ptr;
  logic        pool_rsp_err;
  logic        crd_ready;
  logic        deq_ready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  mca #(
    .NUM_DEST (NUM_DEST)
  ) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .in_valid        (in_valid),
    .in_desc         (in_desc),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_desc        (out_desc),
    .out_bitmap      (out_bitmap),
    .out_ptr         (out_ptr),
    .out_ready       (out_ready),
    .pool_req_valid  (pool_req_valid),
    .pool_req_idx    (pool_req_idx),
    .pool_req_ready  (pool_req_ready),
    .pool_rsp_valid  (pool_rsp_valid),
    .pool_rsp_bitmap (pool_rsp_bitmap),
    .pool_rsp_group  (pool_rsp_group),
    .pool_rsp_ptr    (pool_rsp_ptr),
    .pool_rsp_err    (pool_rsp_err),
    .crd_valid       (crd_valid),
    .crd_dest        (crd_dest),
    .crd_amount      (crd_amount),
    .crd_ready       (crd_ready),
    .deq_valid       (deq_valid),
    .deq_dest        (deq_dest),
    .deq_amount      (deq_amount),
    .deq_ready       (deq_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("%t PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("%t FAIL %s: %s", $realtime, name, detail);
    end
  endtask

  // Sampled checks, one verdict each at the end
  typedef enum int {
    RESET_READY,
    RESET_VALID,
    RESET_HREADYOUT,
    KNOWN_IN_READY,
    KNOWN_OUT_VALID,
    KNOWN_OUT_DATA,
    KNOWN_POOL_REQ_READY,
    KNOWN_POOL_RSP_VALID,
    KNOWN_POOL_RSP_ERR,
    KNOWN_POOL_RSP_DATA,
    KNOWN_CRD_READY,
    KNOWN_DEQ_READY,
    KNOWN_SCAN_OUT,
    KNOWN_HREADYOUT,
    KNOWN_HRESP,
    KNOWN_HRDATA,
    MONITORS
  } monitor_t;

  string monitor_name [MONITORS];
  int    monitor_seen [MONITORS];
  int    monitor_bad  [MONITORS];

  initial begin
    monitor_name[RESET_READY]          = "readies low in reset";
    monitor_name[RESET_VALID]          = "valids low in reset";
    monitor_name[RESET_HREADYOUT]      = "ahb_hreadyout high in reset";
    monitor_name[KNOWN_IN_READY]       = "in_ready known";
    monitor_name[KNOWN_OUT_VALID]      = "out_valid known";
    monitor_name[KNOWN_OUT_DATA]       = "out_desc, out_bitmap, out_ptr known, zero while idle";
    monitor_name[KNOWN_POOL_REQ_READY] = "pool_req_ready known";
    monitor_name[KNOWN_POOL_RSP_VALID] = "pool_rsp_valid known";
    monitor_name[KNOWN_POOL_RSP_ERR]   = "pool_rsp_err known, zero while idle";
    monitor_name[KNOWN_POOL_RSP_DATA]  = "pool_rsp data known, zero while idle";
    monitor_name[KNOWN_CRD_READY]      = "crd_ready known";
    monitor_name[KNOWN_DEQ_READY]      = "deq_ready known";
    monitor_name[KNOWN_SCAN_OUT]       = "scan_out known";
    monitor_name[KNOWN_HREADYOUT]      = "ahb_hreadyout known";
    monitor_name[KNOWN_HRESP]          = "ahb_hresp known";
    monitor_name[KNOWN_HRDATA]         = "ahb_hrdata known";
    for (int i = 0; i < MONITORS; i++) begin
      monitor_seen[i] = 0;
      monitor_bad[i] = 0;
    end
  end

  // Icarus gives a wrong $isunknown on some wide concatenations of ports, so
  // the reduction XOR stands in for it.
  function automatic bit unknown(input logic [143:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic sample(input monitor_t id, input bit bad, input string detail);
    monitor_seen[id]++;
    if (bad) begin
      if (monitor_bad[id] < 3) begin
        $display("%t BAD %s: %s", $realtime, monitor_name[id], detail);
      end
      monitor_bad[id]++;
    end
  endtask

  // Count the edges of each clock inside its reset
  int  core_reset_edges = 0;
  int  fab_reset_edges = 0;
  bit  monitoring = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0) begin
      fab_reset_edges++;
    end
  end

  // Sample the core outputs in mid-cycle, from the second edge in reset on
  always @(negedge core_clk) begin
    if (monitoring && core_reset_edges >= 2) begin
      if (core_rst_n === 1'b0) begin
        sample(RESET_READY, {in_ready, pool_req_ready, crd_ready, deq_ready} !== 4'b0000,
               $sformatf("in %b pool %b crd %b deq %b", in_ready, pool_req_ready, crd_ready, deq_ready));
        sample(RESET_VALID, {out_valid, pool_rsp_valid} !== 2'b00,
               $sformatf("out_valid %b pool_rsp_valid %b", out_valid, pool_rsp_valid));
      end
      sample(KNOWN_IN_READY, unknown(in_ready), $sformatf("%b", in_ready));
      sample(KNOWN_OUT_VALID, unknown(out_valid), $sformatf("%b", out_valid));
      sample(KNOWN_OUT_DATA,
             unknown({out_desc, out_bitmap, out_ptr})
             || (out_valid === 1'b0 && {out_desc, out_bitmap, out_ptr} !== 144'd0),
             $sformatf("valid %b desc %h bitmap %h ptr %h", out_valid, out_desc, out_bitmap, out_ptr));
      sample(KNOWN_POOL_REQ_READY, unknown(pool_req_ready), $sformatf("%b", pool_req_ready));
      sample(KNOWN_POOL_RSP_VALID, unknown(pool_rsp_valid), $sformatf("%b", pool_rsp_valid));
      sample(KNOWN_POOL_RSP_ERR,
             unknown(pool_rsp_err) || (pool_rsp_valid === 1'b0 && pool_rsp_err !== 1'b0),
             $sformatf("valid %b err %b", pool_rsp_valid, pool_rsp_err));
      sample(KNOWN_POOL_RSP_DATA,
             unknown({pool_rsp_bitmap, pool_rsp_group, pool_rsp_ptr})
             || (pool_rsp_valid === 1'b0 && {pool_rsp_bitmap, pool_rsp_group, pool_rsp_ptr} !== 91'd0),
             $sformatf("valid %b bitmap %h group %h ptr %h", pool_rsp_valid, pool_rsp_bitmap,
                       pool_rsp_group, pool_rsp_ptr));
      sample(KNOWN_CRD_READY, unknown(crd_ready), $sformatf("%b", crd_ready));
      sample(KNOWN_DEQ_READY, unknown(deq_ready), $sformatf("%b", deq_ready));
      sample(KNOWN_SCAN_OUT, unknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  // Sample the fabric outputs in mid-cycle, from the second edge in reset on
  always @(negedge fab_clk) begin
    if (monitoring && fab_reset_edges >= 2) begin
      if (fab_rst_n === 1'b0) begin
        sample(RESET_HREADYOUT, ahb_hreadyout !== 1'b1, $sformatf("%b", ahb_hreadyout));
      end
      sample(KNOWN_HREADYOUT, unknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      sample(KNOWN_HRESP, unknown(ahb_hresp), $sformatf("%b", ahb_hresp));
      sample(KNOWN_HRDATA, unknown(ahb_hrdata), $sformatf("%h", ahb_hrdata));
    end
  end

  // Output and pool response log
  int          out_count = 0;
  logic [63:0] out_desc_log [16];
  logic [63:0] out_bitmap_log [16];
  logic [15:0] out_ptr_log [16];
  int          rsp_count = 0;
  logic [63:0] rsp_bitmap_log [8];
  logic [10:0] rsp_group_log [8];
  logic [15:0] rsp_ptr_log [8];
  logic        rsp_err_log [8];

  // Take the transfers at the rising edge, where out_ready from the stimulus
  // is settled and the outputs still hold their values from before the edge
  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_count < 16) begin
        out_desc_log[out_count] = out_desc;
        out_bitmap_log[out_count] = out_bitmap;
        out_ptr_log[out_count] = out_ptr;
      end
      out_count++;
    end
  end

  always @(negedge core_clk) begin
    if (pool_rsp_valid === 1'b1) begin
      if (rsp_count < 8) begin
        rsp_bitmap_log[rsp_count] = pool_rsp_bitmap;
        rsp_group_log[rsp_count] = pool_rsp_group;
        rsp_ptr_log[rsp_count] = pool_rsp_ptr;
        rsp_err_log[rsp_count] = pool_rsp_err;
      end
      rsp_count++;
    end
  end

  // AHB-Lite master
  // Drive on the falling edge and read the slave in mid-cycle, so that
  // nothing races the rising edge.
  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp, output bit done);
    int waits;

    // Start the address phase
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_hready = 1'b1;

    // Enter the data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;

    // Wait for the slave
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      ahb_hready = 1'b0;
      @(negedge fab_clk);
      waits++;
    end
    done = (ahb_hreadyout === 1'b1);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    ahb_hready = 1'b1;

    // Let the last cycle end
    @(negedge fab_clk);
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    bit          done;

    ahb_access(1'b1, addr, wdata, rdata, resp, done);
    check($sformatf("AHB write %h", addr), done && resp === 1'b0,
          $sformatf("done %0d hresp %b", done, resp));
  endtask

  task automatic ahb_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        resp;
    bit          done;

    ahb_access(1'b0, addr, 32'd0, rdata, resp, done);
    check($sformatf("AHB read %h = %h", addr, expected),
          done && resp === 1'b0 && rdata === expected,
          $sformatf("done %0d hresp %b hrdata %h", done, resp, rdata));
  endtask

  task automatic ahb_error(input bit write, input logic [15:0] addr);
    logic [31:0] rdata;
    logic        resp;
    bit          done;

    ahb_access(write, addr, 32'hFFFF_FFFF, rdata, resp, done);
    check($sformatf("AHB %0s %h ends with ERROR", write ? "write" : "read", addr),
          done && resp === 1'b1 && rdata === 32'd0,
          $sformatf("done %0d hresp %b hrdata %h", done, resp, rdata));
  endtask

  // Core-side link partners
  task automatic credit_return(input logic [5:0] dest, input logic [8:0] amount);
    @(negedge core_clk);
    check($sformatf("crd_ready high for return to %0d", dest), crd_ready === 1'b1,
          $sformatf("crd_ready %b", crd_ready));
    crd_valid = 1'b1;
    crd_dest = dest;
    crd_amount = amount;
    @(negedge core_clk);
    crd_valid = 1'b0;
    crd_dest = 6'd0;
    crd_amount = 9'd0;
  endtask

  task automatic dequeue(input logic [5:0] dest, input logic [8:0] amount);
    @(negedge core_clk);
    check($sformatf("deq_ready high for dequeue of %0d", dest), deq_ready === 1'b1,
          $sformatf("deq_ready %b", deq_ready));
    deq_valid = 1'b1;
    deq_dest = dest;
    deq_amount = amount;
    @(negedge core_clk);
    deq_valid = 1'b0;
    deq_dest = 6'd0;
    deq_amount = 9'd0;
  endtask

  task automatic send(input logic [10:0] group, input logic [13:0] length, input logic [34:0] handle);
    int waits;

    @(negedge core_clk);
    in_valid = 1'b1;
    in_desc = {handle, length, 3'd0, 1'b0, group};
    waits = 0;
    while (in_ready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge core_clk);
      waits++;
    end
    if (in_ready !== 1'b1) begin
      check($sformatf("descriptor of group %0d accepted", group), 1'b0,
            $sformatf("in_ready %b", in_ready));
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_desc = 64'd0;
  endtask

  task automatic pool_read(input logic [6:0] entry);
    int waits;

    @(negedge core_clk);
    pool_req_valid = 1'b1;
    pool_req_idx = entry;
    waits = 0;
    while (pool_req_ready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge core_clk);
      waits++;
    end
    if (pool_req_ready !== 1'b1) begin
      check($sformatf("pool request for entry %0d accepted", entry), 1'b0,
            $sformatf("pool_req_ready %b", pool_req_ready));
    end
    @(negedge core_clk);
    pool_req_valid = 1'b0;
    pool_req_idx = 7'd0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Register addresses
  localparam logic [15:0] ID_ADDR         = 16'h0000;
  localparam logic [15:0] POOL_FREE_ADDR  = 16'h0004;
  localparam logic [15:0] DROP_ADDR       = 16'h0040;
  localparam logic [15:0] TBL_LO_ADDR     = 16'h0080;
  localparam logic [15:0] TBL_HI_ADDR     = 16'h0084;
  localparam logic [15:0] TBL_FIELDS_ADDR = 16'h0088;
  localparam logic [15:0] TBL_CMD_ADDR    = 16'h008C;
  localparam logic [15:0] PROF_ADDR       = 16'h0110;
  localparam logic [15:0] CREDIT_ADDR     = 16'h0400;
  localparam logic [15:0] DEPTH_ADDR      = 16'h0500;

  localparam logic [63:0] FULL_BITMAP = 64'h0000_0000_0000_000F;
  localparam logic [63:0] WIDE_BITMAP = 64'h0000_0000_0000_003F;

  task automatic table_write(input logic [10:0] group, input logic [63:0] bitmap,
                             input logic [15:0] ptr, input logic [3:0] profile);
    ahb_write(TBL_LO_ADDR, bitmap[31:0]);
    ahb_write(TBL_HI_ADDR, bitmap[63:32]);
    ahb_write(TBL_FIELDS_ADDR, {12'd0, profile, ptr});
    ahb_write(TBL_CMD_ADDR, {1'b1, 20'd0, group});
  endtask

  // Stimulus
  realtime core_release;
  int      ready_cycles;
  int      pruned;
  int      again;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $display("%t starting with both resets low and the design unset", $realtime);

    // Release the resets between clock edges
    #(CORE_RESET_CYCLES * 1.0 + 0.2);
    core_rst_n = 1'b1;
    core_release = $realtime;
    $display("%t core reset released after %0d core edges", $realtime, core_reset_edges);
    #(FAB_RESET_CYCLES * 2.0 - CORE_RESET_CYCLES * 1.0 + 0.15);
    fab_rst_n = 1'b1;
    $display("%t fabric reset released after %0d fabric edges", $realtime, fab_reset_edges);

    // Expect the readies within 4 core cycles of the core release
    ready_cycles = 0;
    while ({in_ready, pool_req_ready, crd_ready, deq_ready} !== 4'b1111 && ready_cycles < 20) begin
      @(negedge core_clk);
      ready_cycles++;
    end
    check("readies high within 4 core cycles of the release", ready_cycles <= 4,
          $sformatf("in %b pool %b crd %b deq %b after %0d cycles", in_ready, pool_req_ready,
                    crd_ready, deq_ready, ready_cycles));

    // Let the slave leave its reset hold
    repeat (24) @(negedge fab_clk);
    $display("%t register accesses", $realtime);
    ahb_read(ID_ADDR, {16'h4D43, 8'(NUM_DEST), 8'h01});
    ahb_read(POOL_FREE_ADDR, 32'd128);
    ahb_read(DROP_ADDR, 32'd0);
    ahb_read(PROF_ADDR + 16'h4, 32'd0);
    ahb_read(CREDIT_ADDR, 32'd0);
    ahb_error(1'b0, PROF_ADDR + 16'hC);
    ahb_error(1'b1, 16'h0800);

    // Configure profile 1 and two groups
    ahb_write(PROF_ADDR + 16'h0, 32'd0);
    ahb_write(PROF_ADDR + 16'h4, 32'd1000);
    ahb_write(PROF_ADDR + 16'h8, 32'd1);
    ahb_read(PROF_ADDR + 16'h4, 32'd1000);
    $display("%t table writes", $realtime);
    table_write(11'd5, FULL_BITMAP, 16'h1234, 4'd1);
    table_write(11'd6, WIDE_BITMAP, 16'h0ABC, 4'd1);
    ahb_write(TBL_CMD_ADDR, {21'd0, 11'd5});
    ahb_read(TBL_LO_ADDR, FULL_BITMAP[31:0]);
    ahb_read(TBL_HI_ADDR, FULL_BITMAP[63:32]);
    ahb_read(TBL_FIELDS_ADDR, 32'h0001_1234);

    // Give credit to destinations 0 to 3 only, so group 6 is pruned
    $display("%t credit returns", $realtime);
    for (int d = 0; d < 4; d++) begin
      credit_return(6'(d), 9'd100);
    end
    dequeue(6'd0, 9'd0);
    core_cycles(8);

    // Send descriptors, part of them into a stalled output
    $display("%t descriptors", $realtime);
    out_ready = 1'b0;
    for (int i = 0; i < 3; i++) begin
      send(11'd5, 14'd64, 35'(100 + i));
    end
    send(11'd6, 14'd64, 35'd200);
    core_cycles(16);
    out_ready = 1'b1;
    send(11'd5, 14'd64, 35'd103);
    send(11'd6, 14'd64, 35'd201);
    core_cycles(30);

    check("six descriptors leave", out_count == 6, $sformatf("%0d left", out_count));
    pruned = 0;
    for (int i = 0; i < out_count && i < 16; i++) begin
      if (out_desc_log[i][11]) begin
        pruned++;
        check($sformatf("pruned descriptor %0d", i),
              out_bitmap_log[i] === FULL_BITMAP && out_ptr_log[i] === 16'h0ABC
              && out_desc_log[i][10:7] === 4'd0,
              $sformatf("desc %h bitmap %h ptr %h", out_desc_log[i], out_bitmap_log[i], out_ptr_log[i]));
        if (unknown(out_desc_log[i][6:0])) begin
          check($sformatf("pool entry of descriptor %0d known", i), 1'b0,
                $sformatf("entry %b", out_desc_log[i][6:0]));
        end else begin
          pool_read(out_desc_log[i][6:0]);
        end
      end else begin
        check($sformatf("whole descriptor %0d", i),
              out_bitmap_log[i] === FULL_BITMAP && out_ptr_log[i] === 16'h1234
              && out_desc_log[i][10:0] === 11'd5,
              $sformatf("desc %h bitmap %h ptr %h", out_desc_log[i], out_bitmap_log[i], out_ptr_log[i]));
      end
    end
    check("two descriptors pruned", pruned == 2, $sformatf("%0d pruned", pruned));

    // Read the first pruned entry again, which is free by now
    again = -1;
    for (int i = 0; i < out_count && i < 16; i++) begin
      if (again < 0 && out_desc_log[i][11] && !unknown(out_desc_log[i][6:0])) begin
        again = i;
      end
    end
    if (again >= 0) begin
      pool_read(out_desc_log[again][6:0]);
    end
    core_cycles(12);
    check("three pool responses", rsp_count == 3, $sformatf("%0d responses", rsp_count));
    for (int i = 0; i < rsp_count && i < 3; i++) begin
      if (i < 2) begin
        check($sformatf("pool response %0d", i),
              rsp_err_log[i] === 1'b0 && rsp_bitmap_log[i] === FULL_BITMAP
              && rsp_group_log[i] === 11'd6 && rsp_ptr_log[i] === 16'h0ABC,
              $sformatf("err %b bitmap %h group %h ptr %h", rsp_err_log[i], rsp_bitmap_log[i],
                        rsp_group_log[i], rsp_ptr_log[i]));
      end else begin
        check("pool response to a free entry", rsp_err_log[i] === 1'b1 && rsp_bitmap_log[i] === 64'd0,
              $sformatf("err %b bitmap %h", rsp_err_log[i], rsp_bitmap_log[i]));
      end
    end

    // Read back the counters of destination 0
    $display("%t counter read-back", $realtime);
    ahb_read(CREDIT_ADDR, 32'd94);
    ahb_read(DEPTH_ADDR, 32'd6);
    ahb_read(POOL_FREE_ADDR, 32'd128);

    // Run on idle to the end of the window
    while ($realtime - core_release < RUN_CYCLES * 1.0) begin
      @(negedge core_clk);
    end
    monitoring = 1'b0;
    $display("%t end of the window, %0d core cycles after the release", $realtime,
             int'($realtime - core_release));

    // Give the sampled verdicts
    for (int i = 0; i < MONITORS; i++) begin
      check($sformatf("%s (%0d samples)", monitor_name[i], monitor_seen[i]),
            monitor_seen[i] > 0 && monitor_bad[i] == 0,
            $sformatf("%0d of %0d samples bad", monitor_bad[i], monitor_seen[i]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("%t timeout", $realtime);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "timeout");
  end

endmodule

`default_nettype wire
