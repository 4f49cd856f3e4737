clean_f604b20: a fresh machine, the ECO's hold aim at 10 ps, and two routing repairs
====================================================================================

The build folders of earlier runs were gone on this machine, so
``make signoff FLOW_THREADS=12`` started from nothing on a fresh clone of
commit ``f604b20`` at 21:15. Synthesis, placement, the clock tree, global
and detailed routing and fill ran unchanged from that commit; the clone
then took later commits for the stages after fill, as told below.

Through fill
------------

The run rebuilt full_60325d1's routed layout exactly: global route
786,190 um, and detailed routing (22:38 to 00:39, 64 iterations) ended
with the same single marker:

::

    violation type: Metal Spacing
        srcs: net:_025309_ net:_025315_
        bbox = (73.9630, 111.4460) - (73.9800, 111.4470) on Layer M1

First routing repair: nets rerouted in place (stopped)
-------------------------------------------------------

Commit ``0221558`` put a repair stage (``flow/route_repair.tcl``) between
fill and the ECO. In a session of its own it took the wires off the two
nets at the marker and off the signal nets of the cells within 0.5 um, 39
nets, routed them globally again on the stored guides and ran the
detailed router with the flow's arguments. On the ORFS example block
``gcd`` the same steps had routed only the changed nets (8 markers made
on purpose went to none in 27 s). On this design the router's first pass
went over the whole die:

::

    [INFO FLW-0967] route repair: 39 nets to route again: ...
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1823 violations.
    [INFO DRT-0267] cpu time = 03:35:56, elapsed time = 00:19:00, ...

It was stopped there, as the trial of full_60325d1 had been.

ECO
---

With the repair left out, the ECO of commit ``0221558`` ran on the filled
routing: its hold pass now aims at 10 ps at the fast corner
(``ECO_CLOSE_HOLD_TARGET``, 5 ps before). It made 1 swap at the typical
corner and 14 at the slow and fast corners; its own last report read
hold +10.18 ps, and again setup -1,228.5 ps (the artifact listed in the
README). Its input, ``5_3_repair.odb``, was a byte copy of
``5_3_fillcell.odb`` (``cmp``), which the later commits' ECO reads
instead; the ECO's output was therefore kept, and its date moved past
those scripts' so that make did not run it again.

Second routing repair: one cell moved, other nets held (run full_37ae554)
--------------------------------------------------------------------------

Commit ``37ae554`` moved the repair after the ECO and changed it. At the
marker it moved ``_083780_`` (``NAND5xp2``) two sites to the right, into
filler, and filled again. For the session every other signal net was made
special, with its own wires detached and the shapes within 2 um of the
nets to route copied as special wires, which the router takes as fixed.
An earlier trial without the move, on 3 threads, kept the marker at the
same place in every pass. With the move, on 12 threads:

::

    [INFO FLW-0975] route repair: _083780_ (NAND5xp2_ASAP7_75t_R) moved 2 sites to the right
    [INFO FLW-0973] route repair: 80055 nets held, 21735 of them with shapes in the region.
        Completing 100% with 105 violations.
        Completing 100% with 15 violations.
        Completing 100% with 9 violations.
        Completing 100% with 1 violations.
        Completing 100% with 1 violations.
        Completing 100% with 0 violations.
    [INFO FLW-0968] route repair: 0 markers after repair (from 1), 0 of the 39 nets routed again without wires:

The whole sign-off run on that final layout gave **SIGNOFF FAIL**: 25
checks passed, and routing and drc failed. Sign-off's own router check
found 21 markers between rerouted nets and held ones (Corner_Spacing on M2
7, on M3 10, on M4 1; Lef58EolKeepOut on M4 3), and the kit's deck found
10 corner-to-corner spacing markers (M2.S.6 4, M3.S.6 6) at the same
places, none at the old M1 marker. The router had not flagged them
against the held nets' fixed wiring. Its other figures, all passing:

.. list-table::
   :header-rows: 1

   * - figure
     - full_37ae554
   * - setup slack SS / TT / FF
     - +5.4 / +129.8 / +148.6 ps
   * - hold slack SS / TT / FF
     - +21.2 / +16.7 / +9.9 ps
   * - shift mode setup SS, hold FF
     - +4.376 ns, +9.9 ps
   * - IR drop
     - 1.95% (13.7 mV)
   * - power, workload
     - 93.8 mW
   * - placed cells, utilization
     - 79,564, 55.3%
   * - wire length, vias
     - 653,149 um, 946,351

Commit ``9b3425f`` makes the repair opt-in (``ROUTE_REPAIR=1``), and the
flow passes the ECO's database on unchanged by default.

Final layout without the repair (run full_9b3425f)
---------------------------------------------------

The clone took commit ``9b3425f``, the repair's output was removed, and
``make signoff FLOW_THREADS=12`` went on from the ECO's database: final
stage, bump feed points, the whole sign-off run and the own checks.
The sign-off run gave **SIGNOFF OPEN**: 26 checks passed, and routing is
open on the M1 marker of the pending row alone; drc passed.

.. list-table::
   :header-rows: 1

   * - figure
     - full_9b3425f
   * - setup slack SS / TT / FF
     - +5.4 / +129.8 / +148.6 ps
   * - hold slack SS / TT / FF
     - +21.2 / +16.7 / +10.2 ps
   * - shift mode setup SS, hold FF
     - +4.376 ns, +10.2 ps
   * - clock slew (sign-off)
     - 59.4 ps
   * - IR drop
     - 1.95% (13.7 mV)
   * - power, workload
     - 93.8 mW
   * - placed cells, cell area, utilization
     - 79,564, 9,223 um2, 55.3%
   * - wire length, router markers
     - 653,142 um, 1 (M1)

``runs/signoff.csv`` holds the figures that this run recorded.

The own checks that ``make signoff`` ran next (``make own-checks``) all
passed: the cell audit of every stage (SLVT 27.1% synthesized, 19.5%
placed, 21.6% final, every instance on the approved list), the four-state
reset simulation (60 passed), the scan shift simulation of the final
netlist and the chain check (849 to 850 flip-flops), the clock report at
three corners (358 port registers on ``core_clk`` within +12.7, +7.5 and
+8.8 ps of the mean at SS, FF and TT; clock slew 59.4 ps at TT) and on
its bad input, which failed as it must, and the floorplan check
(1,799,431 wire and via shapes clear of the keep-out, 459 pins). The
command ended with exit status 0 at 02:50.
