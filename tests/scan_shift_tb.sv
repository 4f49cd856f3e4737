// Scan shift testbench

`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 100;
  localparam int IDLE_CYCLES = 20;
  localparam int MAX_CYCLES = 4096;

  // One scan clock for both domains, 100 MHz
  logic scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mca dut (
    .core_clk(scan_clk),
    .fab_clk(scan_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_desc(64'd0),
    .out_ready(1'b0),
    .pool_req_valid(1'b0),
    .pool_req_idx(7'd0),
    .crd_valid(1'b0),
    .crd_dest(6'd0),
    .crd_amount(9'd0),
    .deq_valid(1'b0),
    .deq_dest(6'd0),
    .deq_amount(9'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .in_ready(),
    .out_valid(),
    .out_desc(),
    .out_ptr(),
    .out_bitmap(),
    .pool_req_ready(),
    .pool_rsp_valid(),
    .pool_rsp_ptr(),
    .pool_rsp_group(),
    .pool_rsp_bitmap(),
    .pool_rsp_err(),
    .crd_ready(),
    .deq_ready(),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp()
  );

  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int checks = 0;
  logic [CHAINS-1:0] sent [MAX_CYCLES];

  // Check that the output gates hold scan_out low
  int low_errors = 0;
  task automatic check_low(string phase);
    checks++;
    if (scan_out !== '0) begin
      errors++;
      low_errors++;
      if (low_errors <= 5) $display("scan shift: ERROR scan_out %b with scan_en low, %s", scan_out, phase);
    end
  endtask

  task automatic hold_low(string phase);
    repeat (IDLE_CYCLES) begin
      @(negedge scan_clk);
      check_low(phase);
      scan_in = CHAINS'($urandom);
    end
  endtask

  initial begin
    int cycles;
    int mismatches [CHAINS];

    // Read the traced lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan shift: ERROR no length for chain %0d", chain);
        $display("scan shift: simulation FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: ERROR %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
      $display("scan shift: simulation FAIL");
      $finish;
    end

    hold_low("before shift");

    // Shift a random stream and compare each output with its delayed input.
    // Sample and drive at the falling edge, so scan_out[i] at cycle t shows
    // the bit sent at cycle t - L_i, inverted for an odd L_i. Drop scan_en
    // for 1 ns after each sample as well, which checks the output gates
    // against the random chain contents and leaves no clock edge in scan_en
    // low.
    $display("scan shift: shifting %0d cycles", cycles);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          checks++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (mismatches[chain] <= 3)
              $display("scan shift: ERROR chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_en = 1'b0;
      #1 check_low("in shift");
      scan_en = 1'b1;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      if (cycle % 200 == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d length %0d, %0d of %0d samples wrong", chain, length[chain],
               mismatches[chain], cycles - length[chain]);

    scan_en = 1'b0;
    hold_low("after shift");

    $display("scan shift: scan_out high in %0d samples with scan_en low", low_errors);
    $display("scan shift: %0d checks, %0d errors", checks, errors);
    $display("scan shift: simulation %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

`default_nettype wire
