trial48: the design at 48 destinations
======================================

The committed RTL at ``NUM_DEST`` = 48, synthesized on the approved cell
list with the speed script, and placed on a 214.704 x 153.36 um core
recomputed from the cell area measured here. This run sets the size of the
design. The report lines below come from ``flow/place_report.tcl`` and
``flow/stage_paths.tcl``; ``trial48/`` holds the excerpts.

::

    synthesis  cells   66681  (56054 without buffers, inverters and ties), area   7025.3 um2, SLVT 23.0%
    placement  cells   69036  (56054 without buffers, inverters and ties), area   7803.7 um2, SLVT 15.3%
    taps 5544 (161.7 um2), macros 9340.7 um2
    core 214.704 x 153.360 um, 32927.0 um2
    utilization 52.6% (cells, taps and macros over the core)
    slow setup core_clk  WNS    -29.8 ps  TNS     -334.2 ps
    slow setup fab_clk   WNS    100.3 ps  TNS        0.0 ps

Size
----

.. list-table::
   :header-rows: 1

   * - ``NUM_DEST``
     - synthesized
     - placed
     - buffer share at placement
   * - 64
     - 79,548
     - 82,746 (``trial64``)
     - 4.0%
   * - 48
     - 66,681
     - 69,036
     - 3.5%

Each destination costs (79,548 - 66,681) / 16 = 804 synthesized cells, and
the rest of the block 66,681 - 48 x 804 = 28,089. With the 3.5% of
placement buffers, 48,000 placed cells would need (48,000 / 1.035 - 28,089)
/ 804 = 22 destinations, outside the accepted range of 48 to 64. At 48 the
placed count is 69,036, and the clock tree and hold repair will add to it,
so 48 is the size nearest the target. The planned size in the plan is
corrected to about 69,000 placed cells before the clock tree.

Critical stages
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - worst path
     - slack, ps
   * - S2 bank read
     - ``g_bank[4].u_fields.u_ram`` clock to ``s3_fields_q[30]``
     - +395.1
   * - S5 slice check
     - ``u_update.g_group[1].crd_amount_group_q[1]`` to ``g_dest[8].u_dest.ok1``
     - -29.8
   * - S6 admission loop
     - ``u_admit.pass[24]`` to ``u_admit.s7_pruned_q``
     - +31.6
   * - slice counters
     - ``u_admit.keep`` to ``g_dest[39].u_dest.depth[13]``
     - -15.0

The worst path is the S5 check: the local return register fans out to the
eight slices of its group through one buffer, and the 17-bit add, the
compare and the late select take 20 cell stages, about 800 ps. The S6 loop,
with its two popcounts and compare, meets by 32 ps, and the SRAM read into
the bank mux has 395 ps to spare. All of this is before the clock tree and
with placement parasitics. The setup miss of 30 ps is within the 50 ps that
the trial allows; repair after the clock tree is expected to recover it,
and that stage has not run yet.

Not checked in this run: the clock tree, routing, hold with real clocks,
IR drop and the shift mode's timing. Shift-mode constraints were only
checked to match objects.
