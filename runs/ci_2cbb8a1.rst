ci_2cbb8a1: the design as it lands
==================================

``bash .ci/run`` on a fresh clone of commit ``2cbb8a1`` (read-back mux in
two registered levels). Every check passed, and the placed worst slack is
within the 50 ps allowed at this stage.

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 126 s
    xreset: PASS
    PASS  placement    2 of 2 items passed, 7 s
    PASS  constrained  19 of 19 items passed, 50 s
    PASS  exceptions   3 of 3 items passed, 50 s
    PASS  sdc          23 of 23 items passed, 50 s
    check_floorplan: 3_place.odb meets the floorplan targets
    audit: 1_2_yosys.v: 68273 instances, 68255 logic cells, SLVT 25.0%
    audit: 3_place.odb: 76181 instances, 70619 logic cells, SLVT 17.6%
    audit: every instance is on the approved list

    synthesis  cells   68255  (57310 without buffers, inverters and ties), area   7237.1 um2, SLVT 25.0%
    placement  cells   70619  (57310 without buffers, inverters and ties), area   8026.1 um2, SLVT 17.6%
    core 214.704 x 153.360 um, 32927.0 um2
    utilization 53.2% (cells, taps and macros over the core)
    slow setup core_clk  WNS    -32.6 ps  TNS     -654.9 ps
    slow setup fab_clk   WNS     94.5 ps  TNS        0.0 ps

.. list-table::
   :header-rows: 1

   * - stage
     - worst path
     - ci_4da0b0e, ps
     - ci_2cbb8a1, ps
   * - S2 bank read
     - SRAM clock to ``s3_fields_q``
     - +413.1
     - +390.1
   * - S5 slice check
     - group return register to ``ok1``
     - -95.4
     - -32.6
   * - S6 admission loop
     - ``u_admit.pass`` to ``s7_pruned_q``
     - +57.1
     - +81.0
   * - slice counters
     - group return register to ``credit``
     - -25.0
     - -21.4
   * - read-back
     - ``addr_q`` to ``rb_data_q``
     - -209.6
     - not among the worst

The worst path is again the S5 check, from a group's registered return
through the 17-bit add and the compares. The full excerpts are in
``ci_2cbb8a1/stage_paths.txt``. The synthesized SLVT share is 25.0%, near
the limit of 28%; placement brings it to 17.6% as it adds LVT and RVT
buffers. Utilization rose to 53.2% with the larger slices, above the 52%
the outline was sized for; the outline is recomputed at RTL freeze.
