full_569b860: first pass to detailed routing
============================================

The full-size design of commit ``569b860`` (``NUM_DEST`` = 48, 217.728 x
155.52 um core) run with ``make final`` on 8 threads: synthesis, scan
stitching after global placement, the clock tree with the project's hooks,
global and detailed routing. The run stopped at fill
(``[ERROR DPL-0050] No fillers found for RVTN``), because the flow was given
fillers of the LVT flavor only and rows with RVT cells need their own. The
filler list is now the platform's, which holds every flavor. No GDS, final
database or whole sign-off run came from this run.

::

    placement  cells   70792, area 8096.4 um2, SLVT 17.6%
    utilization 52.0% (cells, taps and macros over the core)
    Scan stitch: 6793 flops in 8 chains (850, then 7 x 849)
    global route report_wns   wns max -70.36
    global route report_tns   tns max -774.77
    global route max slew violation count 37
    global route hold violation count 2
    core_clk setup skew 376.28

The worst path at global route is ``fab_rst_n`` to ``ahb_hreadyout``
(-29.5 ps), down from -67.8 ps in run grt_051cd7c after the pin move. The
placed timing in this run is not comparable with earlier runs, because the
flow's SDC leaves ``scan_en`` free with no input delay bound other than the
core clock, and the daisy chain of ``scan_en`` buffers then dominates the
placed and pre-repair reports (-1175 ps). The post-tree repair found 5,498
hold endpoints and inserted only 7 hold buffers before global route, which
then reported 2.

The scan chain check passes on the placed, clock-tree and routed databases,
and the scan shift simulation passes on a netlist written from the routed
database (not on a final netlist, which this run did not write).

Open after this run: fill, final database and GDS, the whole sign-off run,
a bound on ``scan_en`` in the flow's SDC, an input buffer at the ``core_clk``
pin (the port net alone took 127 ps at the slow corner), and SRAM clock
pins that found no ungated leaf nearer than 135 um.
