// AHB-Lite wait-state test of mca
`timescale 1ps/1ps

module ahb_timing_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Access classes
  localparam int REGISTER = 0;
  localparam int READBACK = 1;
  localparam int TABLE_COMMAND = 2;
  localparam int UNMAPPED = 3;
  localparam int CLASSES = 4;
  localparam int ERROR_AT_START = -1;

  // Contexts of an access passed to the core
  localparam int SPACED = 0;
  localparam int IDLE3 = 1;
  localparam int IN_HOLD = 2;
  localparam int AFTER_CORE_RELEASE = 3;
  localparam int MET = 4;
  localparam int MET_IN_HOLD = 5;
  localparam int MET_AFTER_CORE_RELEASE = 6;
  localparam int CONTEXTS = 7;

  // Reasons for an ERROR at the start
  localparam int WRONG_SIZE = 0;
  localparam int MISALIGNED = 1;
  localparam int CORE_IN_RESET = 2;
  localparam int REASONS = 3;

  // Wait-state bounds
  // From "mca interface", sections "AHB-Lite slave" and "Resets". Each pair
  // is the least and the most wait states. The section gives only a most
  // for an access in the hold after a fabric reset or right after a core
  // release, so their least is the one of any spacing. It gives no figure
  // for an unmapped address after 3 idle cycles, so that row copies the
  // CREDIT read, as the section says an unmapped address takes as long.
  //   columns: 0 to 2 idle, 3 or more idle, in the hold after a fabric
  //   reset, first after core release outside the hold, core reset met,
  //   met in the hold, met as first after core release outside the hold
  localparam int BOUND [CLASSES][CONTEXTS][2] = '{
    '{'{5, 9},  '{5, 6},  '{5, 21}, '{5, 10}, '{2, 11}, '{2, 23}, '{2, 12}},  // register
    '{'{6, 10}, '{6, 7},  '{6, 22}, '{6, 11}, '{2, 12}, '{2, 24}, '{2, 13}},  // CREDIT or DEPTH read
    '{'{9, 13}, '{9, 10}, '{9, 25}, '{9, 14}, '{2, 15}, '{2, 27}, '{2, 16}},  // TBL_CMD write
    '{'{6, 10}, '{6, 7},  '{6, 22}, '{6, 11}, '{2, 11}, '{2, 23}, '{2, 12}}   // unmapped address
  };
  localparam int ERROR_AT_START_WAITS = 1;

  string class_name [CLASSES] = '{"register", "readback", "table_command", "unmapped"};
  string context_name [CONTEXTS] = '{"idle_0_to_2", "idle_3_or_more", "in_fab_reset_hold",
                                     "first_after_core_release", "core_reset_met",
                                     "met_in_fab_reset_hold", "met_first_after_core_release"};
  string reason_name [REASONS] = '{"wrong_size", "misaligned", "core_seen_in_reset"};

  // Run settings
  int seed = 1;
  int access_target = 3000;
  int core_phase;
  int fab_phase;
  int fab_base;
  int fab_jitter;

  // Bus outputs change this long after the fab_clk edge
  localparam int SKEW = 150;

  // Clocks and resets
  logic   core_clk = 1'b0;
  logic   fab_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   fab_rst_n = 1'b0;
  longint core_first_rise;
  longint fab_last_rise = -1;
  longint fab_next_rise = -1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", access_target));
    core_phase = $urandom_range(0, 999);
    fab_phase = $urandom_range(0, 2009);
    fab_base = $urandom_range(1990, 2010);
    fab_jitter = $urandom_range(0, 1) != 0 ? 0 : int'($urandom_range(1, 30));
    core_first_rise = 1 + core_phase;
    $display("seed %0d: core_clk 1000 ps from %0d ps, fab_clk %0d ps with %0d ps jitter from %0d ps, %0d accesses",
             seed, core_phase, fab_base, fab_jitter, fab_phase, access_target);
  end

  initial begin
    #1;
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #500;
      core_clk = 1'b0;
      #500;
    end
  end

  function automatic bit on_core_rise(longint t);
    return t >= core_first_rise && (t - core_first_rise) % 1000 == 0;
  endfunction

  // Draw each fab_clk period, with the jitter spread evenly around the base
  // A fab_clk rise that lands on a core_clk rise is moved 1 ps later. A flop
  // output changes after its edge in simulation, so the synchronizer models
  // would otherwise see no change at the edge from the other domain.
  initial begin
    int period;
    #1;
    #(fab_phase);
    forever begin
      period = fab_base + (fab_jitter == 0 ? 0 : int'($urandom_range(0, fab_jitter)) - fab_jitter / 2);
      if (on_core_rise($time)) #1;
      fab_clk = 1'b1;
      fab_last_rise = $time;
      fab_next_rise = $time + period;
      #(period / 2);
      fab_clk = 1'b0;
      #(period - period / 2);
    end
  end

  // Move a pin change off every clock rise, so that its order against the
  // edge in the time step does not matter
  task automatic off_edges();
    while (on_core_rise($time) || $time == fab_last_rise || $time == fab_next_rise
           || $time == fab_next_rise + 1) #1;
  endtask

  // Ports
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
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
  logic [7:0]  scan_out;

  // One slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  // Keep the traffic ports idle
  mca dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .in_valid        (1'b0),
    .in_desc         (64'd0),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_desc        (out_desc),
    .out_bitmap      (out_bitmap),
    .out_ptr         (out_ptr),
    .out_ready       (1'b1),
    .pool_req_valid  (1'b0),
    .pool_req_idx    (7'd0),
    .pool_req_ready  (pool_req_ready),
    .pool_rsp_valid  (pool_rsp_valid),
    .pool_rsp_bitmap (pool_rsp_bitmap),
    .pool_rsp_group  (pool_rsp_group),
    .pool_rsp_ptr    (pool_rsp_ptr),
    .pool_rsp_err    (pool_rsp_err),
    .crd_valid       (1'b0),
    .crd_dest        (6'd0),
    .crd_amount      (9'd0),
    .crd_ready       (crd_ready),
    .deq_valid       (1'b0),
    .deq_dest        (6'd0),
    .deq_amount      (9'd0),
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
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Results
  int     row_count [CLASSES][CONTEXTS];
  int     row_min [CLASSES][CONTEXTS];
  int     row_max [CLASSES][CONTEXTS];
  int     reason_count [REASONS];
  int     reason_min [REASONS];
  int     reason_max [REASONS];
  int     failures = 0;
  int     aborted = 0;
  int     core_pulses = 0;
  int     acknowledge_pulses = 0;
  int     fab_pulses = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL seed %0d: %s", seed, message);
  endtask

  // Port monitor
  // Every access is judged here from the ports alone. The top's core_down,
  // the fabric domain's view of the core reset, only sorts accesses into the
  // document's contexts. A value read at a fab_clk edge is the one the
  // slave samples at that edge.
  longint fab_edge = 0;
  bit     active = 0;
  bit     met;
  bit     fab_reset_flag = 0;
  bit     after_release = 0;
  bit     down_previous = 0;
  int     kind;
  int     reason;
  int     situation;
  int     idle;
  longint start_edge;
  longint start_time;
  longint end_edge = -100;
  longint fab_release_edge = 0;
  longint core_release_edge = 0;
  bit     fab_low = 1;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  string       history;
  event   accepted;

  always @(negedge fab_rst_n) fab_reset_flag = 1;

  function automatic int decode(logic [15:0] a, logic w);
    if (a < 16'h0020 || (a >= 16'h0040 && a < 16'h008C)) return REGISTER;
    if (a == 16'h008C) return w ? TABLE_COMMAND : REGISTER;
    if (a >= 16'h0100 && a < 16'h0200 && a[3:2] != 2'd3) return REGISTER;
    if (a >= 16'h0400 && a < 16'h0600) return w ? REGISTER : READBACK;
    return UNMAPPED;
  endfunction

  function automatic string describe();
    return $sformatf("%s of 0x%04h size %0d, address phase at %0d ps (fab edge %0d), %0d idle cycles before it, %s",
                     write ? "write" : "read", address, size, start_time, start_edge, idle, history);
  endfunction

  task automatic finish_access(bit error);
    int waits;
    int row;
    int low;
    int high;
    bit expect_error;
    waits = int'(fab_edge - start_edge) - 1;
    if (kind == ERROR_AT_START) begin
      if (reason_count[reason] == 0 || waits < reason_min[reason]) reason_min[reason] = waits;
      if (reason_count[reason] == 0 || waits > reason_max[reason]) reason_max[reason] = waits;
      reason_count[reason]++;
      if (waits != ERROR_AT_START_WAITS || !error)
        fail($sformatf("%s, ERROR at start (%s): %0d wait states, response %s, ended at %0d ps; expected %0d and ERROR",
                       describe(), reason_name[reason], waits, error ? "ERROR" : "OKAY", $time,
                       ERROR_AT_START_WAITS));
    end else begin
      row = situation;
      if (met) row = situation == IN_HOLD ? MET_IN_HOLD
                   : situation == AFTER_CORE_RELEASE ? MET_AFTER_CORE_RELEASE : MET;
      low = BOUND[kind][row][0];
      high = BOUND[kind][row][1];
      if (row_count[kind][row] == 0 || waits < row_min[kind][row]) row_min[kind][row] = waits;
      if (row_count[kind][row] == 0 || waits > row_max[kind][row]) row_max[kind][row] = waits;
      row_count[kind][row]++;
      expect_error = met || kind == UNMAPPED;
      if (waits < low || waits > high)
        fail($sformatf("%s, %s %s: %0d wait states, ended at %0d ps; bound %0d to %0d",
                       describe(), class_name[kind], context_name[row], waits, $time, low, high));
      if (error != expect_error)
        fail($sformatf("%s, %s %s: response %s, ended at %0d ps; expected %s",
                       describe(), class_name[kind], context_name[row], error ? "ERROR" : "OKAY", $time,
                       expect_error ? "ERROR" : "OKAY"));
    end
    active = 0;
    end_edge = fab_edge;
  endtask

  always @(posedge fab_clk) begin
    bit down;
    fab_edge++;
    down = dut.core_down;

    // Track the fabric domain's view of the core release
    if (down_previous && !down) begin
      after_release = 1;
      core_release_edge = fab_edge;
    end
    down_previous = down;
    if (fab_low && fab_rst_n) fab_release_edge = fab_edge;
    fab_low = !fab_rst_n;

    if (fab_reset_flag || !fab_rst_n) begin
      // Drop an access that a fabric reset cuts short
      if (active) aborted++;
      active = 0;
      fab_reset_flag = fab_rst_n == 1'b0;
    end else begin
      // End the data phase, or note a core reset seen while it waits
      if (active) begin
        if (ahb_hreadyout) begin
          finish_access(ahb_hresp);
        end else begin
          if (!ahb_hresp && down) met = 1;
          if (fab_edge - start_edge > 200) begin
            fail($sformatf("%s: no end after 200 fabric cycles", describe()));
            active = 0;
          end
        end
      end

      // Take an address phase
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        active = 1;
        met = 0;
        start_edge = fab_edge;
        start_time = $time;
        address = ahb_haddr;
        write = ahb_hwrite;
        size = ahb_hsize;
        idle = int'(fab_edge - end_edge);
        history = $sformatf("%0d fabric cycles after the fabric reset's release and %0d after core_down fell",
                            fab_edge - fab_release_edge, fab_edge - core_release_edge);
        if (size != WORD || address[1:0] != 2'b00 || down) begin
          kind = ERROR_AT_START;
          reason = size != WORD ? WRONG_SIZE : address[1:0] != 2'b00 ? MISALIGNED : CORE_IN_RESET;
        end else begin
          kind = decode(address, write);
          // Sort by the bridge's hold count, which the slave waits out
          // whichever access comes in the hold
          if (!dut.u_bridge.hold_q[4]) situation = IN_HOLD;
          else if (after_release) situation = AFTER_CORE_RELEASE;
          else if (idle >= 3) situation = IDLE3;
          else situation = SPACED;
          after_release = 0;
        end
        -> accepted;
      end
    end
  end

  // Access generator
  typedef struct packed {
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } access_t;

  function automatic logic [15:0] register_address();
    case ($urandom_range(0, 5))
      0:       return 16'(4 * $urandom_range(0, 7));
      1:       return 16'(16'h0040 + 4 * $urandom_range(0, 15));
      2:       return 16'(16'h0080 + 4 * $urandom_range(0, 3));
      3, 4:    return 16'(16'h0100 + 16 * $urandom_range(0, 15) + 4 * $urandom_range(0, 2));
      default: return 16'(16'h0400 + 4 * $urandom_range(0, 127));
    endcase
  endfunction

  function automatic logic [15:0] unmapped_address();
    case ($urandom_range(0, 4))
      0:       return 16'(16'h0020 + 4 * $urandom_range(0, 7));
      1:       return 16'(16'h0090 + 4 * $urandom_range(0, 27));
      2:       return 16'(16'h010C + 16 * $urandom_range(0, 15));
      3:       return 16'(16'h0200 + 4 * $urandom_range(0, 127));
      default: return 16'(16'h0600 + 4 * $urandom_range(0, 16'h3E7F));
    endcase
  endfunction

  // Pick the next access
  // Register writes keep away from INJ_CTRL, so that table writes store
  // clean check bits.
  function automatic access_t next_access();
    access_t a;
    a.write = $urandom_range(0, 1) != 0;
    a.size = WORD;
    a.wdata = $urandom;
    case ($urandom_range(0, 19))
      0, 1, 2, 3, 4, 5: begin
        a.address = register_address();
        if (a.address == 16'h000C || a.address == 16'h008C) a.write = 1'b0;
        if (a.address >= 16'h0400) a.write = 1'b1;
      end
      6, 7, 8: begin
        a.address = 16'(($urandom_range(0, 1) != 0 ? 16'h0400 : 16'h0500) + 4 * $urandom_range(0, 63));
        a.write = 1'b0;
      end
      9, 10, 11: begin
        a.address = 16'h008C;
        a.write = 1'b1;
        a.wdata[30:11] = '0;
      end
      12, 13, 14, 15: begin
        a.address = unmapped_address();
      end
      16, 17: begin
        a.address = register_address();
        a.size = 3'($urandom_range(0, 6));
        if (a.size >= WORD) a.size = a.size + 3'd1;
      end
      default: begin
        a.address = register_address() | 16'($urandom_range(1, 3));
      end
    endcase
    return a;
  endfunction

  // Idle cycles before the next address phase, 0 to 5
  function automatic int next_gap();
    return $urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 5);
  endfunction

  // Bus master
  bit master_abort = 0;
  bit traffic_started = 0;
  bit traffic_done = 0;
  int issued = 0;

  always @(negedge fab_rst_n) master_abort = 1;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endtask

  task automatic drive_address(access_t a);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = a.address;
    ahb_hwrite = a.write;
    ahb_hsize = a.size;
  endtask

  // Wait for an edge that ends the data phase and takes the address phase
  // A fabric reset returns with taken low.
  task automatic wait_ready(output bit taken);
    int cycles;
    cycles = 0;
    taken = 0;
    forever begin
      @(posedge fab_clk);
      if (master_abort || !fab_rst_n) return;
      if (ahb_hready) begin
        taken = 1;
        return;
      end
      cycles++;
      if (cycles > 500) begin
        fail("ahb_hreadyout low for 500 fabric cycles");
        $finish;
      end
    end
  endtask

  initial begin : master
    access_t current;
    access_t following;
    int gap;
    bit taken;
    drive_idle();
    wait (traffic_started);
    while (!traffic_done) begin
      // Start after a fabric reset, at once or a few cycles later
      drive_idle();
      ahb_hwdata = '0;
      wait (fab_rst_n);
      master_abort = 0;
      repeat ($urandom_range(0, 4)) @(posedge fab_clk);
      #(SKEW);
      current = next_access();
      drive_address(current);
      wait_ready(taken);

      // Run accesses until a fabric reset cuts in
      while (taken) begin
        #(SKEW);
        if (master_abort) break;
        ahb_hwdata = current.wdata;
        issued++;
        following = next_access();
        gap = next_gap();
        if (gap == 0 && issued < access_target) drive_address(following);
        else drive_idle();
        wait_ready(taken);
        if (!taken) break;
        if (issued >= access_target) begin
          traffic_done = 1;
          break;
        end
        if (gap > 0) begin
          #(SKEW);
          if (master_abort) break;
          ahb_hwdata = '0;
          repeat (gap - 1) begin
            @(posedge fab_clk);
            if (master_abort) break;
          end
          #(SKEW);
          if (master_abort) break;
          drive_address(following);
          wait_ready(taken);
        end
        current = following;
      end
    end
    #(SKEW);
    drive_idle();
    ahb_hwdata = '0;
  end

  // Core reset pulses
  // Every low pulse is at least 200 ps. Short pulses of up to a few core
  // cycles are the most common, with some long ones.
  function automatic int core_pulse_ps();
    case ($urandom_range(0, 9))
      0, 1, 2:    return $urandom_range(200, 400);
      3, 4, 5, 6: return $urandom_range(400, 5000);
      default:    return $urandom_range(5000, 80000);
    endcase
  endfunction

  task automatic pulse_core_reset(output bit pulsed);
    int low_ps;
    low_ps = core_pulse_ps();
    off_edges();
    pulsed = core_rst_n;
    if (!pulsed) return;
    core_rst_n = 1'b0;
    core_pulses++;
    #(low_ps);
    off_edges();
    core_rst_n = 1'b1;
  endtask

  // Place core resets in an access that waits, right after a release, and
  // at random
  initial begin : core_resets
    bit pulsed;
    wait (traffic_started);
    forever begin
      repeat ($urandom_range(20, 200)) @(posedge fab_clk);
      case ($urandom_range(0, 3))
        0, 1: begin
          @(accepted);
          #($urandom_range(0, 28000));
          pulse_core_reset(pulsed);
        end
        2: begin
          pulse_core_reset(pulsed);
          if (pulsed) begin
            wait (dut.core_down);
            wait (!dut.core_down);
            #($urandom_range(0, 14000));
            pulse_core_reset(pulsed);
          end
        end
        default: begin
          #($urandom_range(0, 20000));
          pulse_core_reset(pulsed);
        end
      endcase
    end
  end

  // Core resets that clear an acknowledge unseen
  // The acknowledge rises at a core edge, and the next core edge clears it
  // once the reset is asserted. A reset between the two, when the fabric
  // edge that would first sample the acknowledge follows that core edge by
  // less than 40 ps, also reaches the fabric's view of the reset inside the
  // synchronizer's window, so that view can arrive a cycle late.
  initial begin : acknowledge_resets
    longint clear_edge;
    longint sample_edge;
    longint earliest;
    bit pulsed;
    wait (traffic_started);
    forever begin
      @(posedge dut.u_bridge.ack_q);
      clear_edge = $time + 1000;
      sample_edge = fab_next_rise;
      if (core_rst_n && sample_edge > clear_edge && sample_edge < clear_edge + 40) begin
        earliest = sample_edge - 39 > $time + 2 ? sample_edge - 39 : $time + 2;
        #(earliest + longint'($urandom_range(0, int'(clear_edge - 2 - earliest))) - $time);
        pulse_core_reset(pulsed);
        if (pulsed) acknowledge_pulses++;
      end
    end
  end

  // Fabric resets, at any point of an access, and half of them followed by
  // a core reset within 22 fabric cycles of the release, in the 16-cycle
  // hold or just after it
  initial begin : fab_resets
    bit pulsed;
    wait (traffic_started);
    forever begin
      repeat ($urandom_range(150, 900)) @(posedge fab_clk);
      #($urandom_range(1, 2000));
      off_edges();
      fab_rst_n = 1'b0;
      fab_pulses++;
      #($urandom_range(2100, 12000));
      off_edges();
      fab_rst_n = 1'b1;
      if ($urandom_range(0, 1) != 0) begin
        #($urandom_range(0, 44000));
        pulse_core_reset(pulsed);
      end
    end
  end

  // Release the power-up resets
  initial begin
    #($urandom_range(8000, 20000));
    off_edges();
    core_rst_n = 1'b1;
    #($urandom_range(0, 10000));
    off_edges();
    fab_rst_n = 1'b1;
    traffic_started = 1;
  end

  // Report
  // The synchronizer models count the samples that they resolved at random.
  int resolved;

  initial begin
    wait (traffic_done);
    wait (!active);
    repeat (4) @(posedge fab_clk);
    for (int c = 0; c < CLASSES; c++)
      for (int x = 0; x < CONTEXTS; x++)
        $display("ROW %s %s %0d %0d %0d %0d %0d", class_name[c], context_name[x], row_count[c][x],
                 row_min[c][x], row_max[c][x], BOUND[c][x][0], BOUND[c][x][1]);
    for (int r = 0; r < REASONS; r++)
      $display("ROW error_at_start %s %0d %0d %0d %0d %0d", reason_name[r], reason_count[r],
               reason_min[r], reason_max[r], ERROR_AT_START_WAITS, ERROR_AT_START_WAITS);
    resolved = dut.u_core_rst.resolved + dut.u_fab_rst.resolved + dut.u_core_rst_fab.resolved
             + dut.u_core_down_sync.g_bit[0].resolved + dut.u_bridge.u_ack_sync.g_bit[0].resolved
             + dut.u_bridge.u_busy_sync.g_bit[0].resolved + dut.u_bridge.u_req_sync.g_bit[0].resolved
             + dut.u_bridge.u_down_sync.g_bit[0].resolved;
    $display("seed %0d: %0d accesses, %0d cut short by %0d fabric resets, %0d core resets (%0d at an acknowledge), %0d synchronizer samples resolved at random, %0d failures, end at %0d ps",
             seed, issued, aborted, fab_pulses, core_pulses, acknowledge_pulses, resolved, failures, $time);
    $display("RESULT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd400000 * 64'(access_target) + 64'd1000000);
    fail($sformatf("time-out with %0d of %0d accesses issued", issued, access_target));
    $display("RESULT FAIL");
    $finish;
  end

endmodule
