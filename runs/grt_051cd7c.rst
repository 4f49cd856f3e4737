grt_051cd7c: a first look at the clock tree and global routing
==============================================================

The placed database of ``ci_051cd7c`` taken through the flow's clock-tree
and global-route steps, to judge the floorplan's routability and what the
next stage must fix. The clock tree used the stock settings, and the repair
after it was the project's ``flow/post_cts.tcl``. Nothing from this run is
a deliverable; no detailed routing was run.

::

    M2   650870  271742  41.75%  0 / 0 / 0
    M3   852306  310637  36.45%  0 / 0 / 0
    M4   656207  201862  30.76%  0 / 0 / 0
    M5   721827  123495  17.11%  0 / 0 / 0
    M6   556907  122369  21.97%  0 / 0 / 0
    M7   593835   14701   2.48%  0 / 0 / 0
    Total 4031952 1044806 25.91%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 722892 um

    global route report_wns   wns max -67.83
    global route report_tns   tns max -1257.23
    setup skew                335.55
    max slew violation count  208
    hold violation count      0

Global routing has no overflow on any layer, and no layer is above 42% of
its resources, so the floorplan and the keep-out leave enough room.

Three faults are for the next stage:

- The worst path is ``fab_rst_n`` to ``ahb_hreadyout`` (-67.8 ps). It has
  the reset's 1.0 ns bound less the 0.8 ns output budget, 200 ps, for an
  input buffer, the gate and an output buffer.
- All 208 slew violations are on the ``SE`` pins of the clock gates:
  ``scan_en`` reaches about 200 gates unbuffered (3.0 ns against 320 ps),
  because the functional SDC holds it by case analysis and the repair skips
  a constant net. The flow must buffer it.
- The setup skew reaches 335 ps. The stock tree balances the gated
  branches coarsely, and the SRAM clocks sit on their own macro tree.
