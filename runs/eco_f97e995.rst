eco_f97e995: timing ECO on the routed database of run full_aac10d4, failed in detailed routing
===========================================================================================

The ECO script of commit ``f97e995`` (``flow/eco.tcl``, ``make eco``) run on
the routed database of run full_aac10d4 with the constraints of this commit,
on 12 threads. It extracts the routed wires, repairs setup with a 20 ps
margin and hold with 15 ps, legalizes only the new and resized cells, takes
the wires off the nets that changed, and routes them again.

Extraction
----------

A first version extracted the wires with one ``extract_parasitics`` call
and left the fast corner unannotated: it read 2,726 hold misses and a
setup slack of +87 ps, neither of which sign-off sees. Written to SPEF and
read back for each corner, the extraction gave the sign-off figure:

::

    eco: before repair
    worst slack max -65.09
    worst slack min -352.06      (hold between fab_clk and core_clk timed, as in shift mode)

Without global routes, ``repair_timing`` stopped with RSZ-0074, so the
script routes globally first and reads the extraction over the estimates.

Repair
------

::

    final |  3 |  758 | 38 | 0 | 205 | +0.0% |   19.012 | -1823.2 | 0.0 | 2 | g_dest\[26\].g_slice.u_dest.ok1$_SDFF_PN0_/D
    final |  1 |   12 |  0 | +0.2% | -174.613 | -1460.637 | u_regs.wdata_q[12]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0931] ECO: 1527 nets to route again.

Setup went from -65.1 ps to +19.0 ps in the flow's extraction. Hold on the
bridge's crossings, which shift mode times, went from -352 ps to -174.6 ps
with 12 buffers before the resizer gave up.

Detailed routing
----------------

An earlier trial, which counted every threshold-voltage swap as a change,
took the wires off 3,231 nets and started routing with no markers at 20%
of its first pass; it was stopped to free memory for another run. In this
run, the first pass ended with 2,882,871 markers, and the router then
stopped:

::

    Completing 100% with 2882871 violations.
    Error: checkConnectivity break, net ahb_hwdata[8]
    Segmentation fault

Between the two, this run also repaired the hold checks between the two
clocks, and its legalization held every unchanged cell in place. Two more
trials, each stopped by hand, left the cause open:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - first pass, markers
   * - legalization free to move any cell
     - 2,492
     - 0 at 20%, 1,073,381 at 30%
   * - the same, with the global routes of the untouched nets removed
       before routing
     - 2,492
     - 0 at 20%, 1,056,287 at 30%

The markers appear at the same point of the first pass in both, so the
earlier trial, stopped at 20%, may have met them as well. The router needed
34 GB, like a full detailed routing. The script now legalizes without holding
cells and keeps every net's global routes. ``make final`` no longer waits for the ECO;
``make eco`` runs it on its own.

Other trials
------------

Upsizing the clock gates whose output slew is over 150 ps to ``ICGx4``
before the repair, by ``swapMaster`` and by ``replace_cell``, stopped
``repair_timing`` with EST-0104 (inconsistent parasitics state) both times.
That step is not in the script.
