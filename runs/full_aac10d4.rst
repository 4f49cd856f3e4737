full_aac10d4: SRAM clock buffers, the first final layout and whole sign-off run
==============================================================================

The full-size design of commit ``aac10d4``. It starts from the placed
database of run full_8954610 (the same RTL, constraints and placement
scripts) and redoes the clock tree, routing and the final stages with one
change: each SRAM clock pin is driven by its own ``BUFx4``, placed beside
the pin and fed from the nearest ungated leaf of the tree. The tree and
global route ran on 6 threads. Detailed routing was started on 6 threads,
stopped after its first pass, which took 45 minutes, and run again from the
global-route database on 14 threads with the machine to itself.

::

    [INFO FLW-0924] SRAM u_table.g_bank\[4\].u_bank.u_bitmap.u_ram clocked through u_table_g_bank_4__u_bank_u_bitmap_u_ram_clock_buffer from delaynet_38_core_clk, 57.0 um away.
    global route report_wns   wns max -35.58
    global route report_tns   tns max -162.71
    max slew violation count 0, hold violation count 0
    Total          4165913       1063639           25.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 738337 um

The own clock report on the tree's database, typical corner, before and
after the SRAM buffers:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock slew, ps
     - SRAM latency, ps
     - ``core_clk`` register mean, ps
   * - full_8954610
     - 25 to 255
     - 224 to 398
     - 352
   * - full_aac10d4
     - 42
     - 253 to 350
     - 351

The scan lockup latch still shows a 139 ps clock slew in this run, because
it was placed 25 um from its clock leaf; later placements put it beside the
flip-flop that clocks it.

Routing and the final layout
----------------------------

Detailed routing took 88 minutes on 14 threads. It converged from 33,906
violations after the first pass to 4,630 after the third, 126 after the
fifth, and stopped at one it could not remove. Fill passed with the
platform's filler list. The final stages wrote the database, netlist, SPEF
and GDS.

::

    [INFO DRT-0199]   Number of violations = 4630.     (third pass)
    [INFO DRT-0199]   Number of violations = 1.
    finish report_wns   wns max -65.09        (flow's final report, flow constraints)

Whole sign-off run
------------------

``signoff run signoff/mca.toml -j 10 --record`` on this layout, with the
constraints of commit ``779688b`` plus the shift-mode reset change of
``af66a76``, took 14 minutes:

::

    SIGNOFF FAIL mca (not signed off): 21 passed; failed: structure, crossings, routing, ir, slack, clocks, electrical
    fail setup/func/SS: -0.065092 ns (at least 0), u_regs.addr_q[3]$_DFF_P_/QN to rb_depth_group_q[44]$_DFF_P_/D; 79 of 14857 endpoints miss, by 0.8946 ns in all
    fail hold/shift/SS: -0.35206 ns (at least 0), u_bridge.acc_wdata[8]$_DFF_P_/QN to u_regs.wdata_q[8]$_DFF_P_/D; 48 of 14857 endpoints miss, by 16.54 ns in all
    fail output_hold/shift/SS: -0.20503 ns (at least 0), u_ahb.ready_q$_SDFFE_PP0P_/QN to ahb_hreadyout; 35 of 284 endpoints miss, by 6.333 ns in all
    fail slew/func/TT: 192.95 ps (at most 60), rb_depth_group_q[17]$_DFF_P_/CLK; 65 of 6808 pins over
    fail drop/VDD: 3.899 % (at most 3), 27.3 mV at u_pool.u_word_b.u_ram (211.528, 34.56)
    fail drop/VSS: 4.2964 % (at most 3), 30.1 mV at u_pool.u_word_b.u_ram (211.528, 34.176)
    fail rules/Metal_Spacing/M4: 1 ... inst:u_pool.u_word_a.u_ram and u_pool.ram_rd_b[0] at 203.180 23.784 um
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[0], ...

Passed: lock, design, bench, coverage, mutants, gatesim (the bench on the
synthesized and the final netlist), size, equiv, rtl, placement, macros,
grid, power, drc (0 violations beyond the stock block's markers), lvs
(metal traced to the cells' pins; the kit has no LVS deck), corners,
parasitics, sdc, constrained, exceptions and goals. Not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
(the figures were written to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no fill or taps)
     - 77,645
   * - cell area
     - 8,988.8 um\ :sup:`2`
   * - utilization (cells, taps and macros)
     - 54.6%
   * - core, die
     - 217.728 x 155.52 um (33,861 um\ :sup:`2`), 222.048 x 159.84 um (35,492 um\ :sup:`2`)
   * - setup slack, func, SS / TT / FF
     - -65.1 / +116.7 / +162.4 ps
   * - hold slack, func, SS / TT / FF
     - +26.8 / +11.1 / +2.0 ps
   * - hold slack, shift, SS
     - -352 ps
   * - power (workload, typical)
     - 93.6 mW, of which 84.9 mW in the SRAMs
   * - static IR drop
     - 4.30% (VSS), 3.90% (VDD)
   * - signal wire, vias
     - 616,233 um, 901,898

Two failures were in the configuration, not the layout: ``structure``
(``in_desc[11]`` and ``ahb_htrans[0]``, which the design does not read by
intent) and ``crossings`` (the bridge's held access and response had no
entry). Both are listed now, and ``signoff run --only structure,crossings``
passes on the same layout. The other failures stand in ``signoff/pending``
with their causes.

Own checks on the final layout (``make own-checks`` steps, run one by one
against this run's database):

::

    audit: 6_final.odb: 191002 instances, 77645 logic cells, SLVT 19.2%
    audit: every instance is on the approved list
    xreset: rtl, strict gates: 60 passed, 0 failed
    scan shift: good netlist done in 110 s, trace PASS, simulation PASS
    scan shift: bad netlist done in 111 s, trace FAIL, simulation FAIL
    check_scan: lengths 849 to 850, 0 failures
    check_floorplan: 1714158 wire and via shapes checked against the keep-out
    check_floorplan: 6_final.odb meets the floorplan targets
    clock report, slow corner:    core_clk skew 136.0 ps, mean 452.2 ps, port registers within +45.2 ps
    clock report, fast corner:    core_clk skew  90.0 ps, mean 272.7 ps, port registers within -30.2 ps
    clock report, typical corner: core_clk skew 106.3 ps, mean 337.8 ps, port registers within -35.5 ps
    clock_report: FAIL: core_clk: clock slew 193.0 ps is over 60 ps

``fab_clk`` has a skew of 15.4 ps at the slow corner, with its port
registers within 11.7 ps of its mean.

The clock report's bad input first stopped on a missing procedure, because
the edit was applied before the port-register search was defined; that is
a crash, not a catch. With the edit moved after it, the report flags the
delayed ``in_valid`` register (+201.6 ps from the mean at the slow corner)
and fails, as it must.

Open after this run: setup at SS (-65 ps), hold and output hold in shift
mode, clock slew at the read-back registers, 15 slew pins, buffers at 10
scan ports, the IR drop at the pool macros and one M4 spacing marker, each
in ``signoff/pending``. A timing ECO on the routed database is the next
step; none was run.
