full_376aed7: a wire ECO at the M1 marker, and SIGNOFF PASS
============================================================

Every routed layout since full_60325d1 ended detailed routing with one M1
spacing marker, which the router kept through all 64 of its iterations and
which both routing repairs of ``runs/clean_f604b20.rst`` failed to clear
without new markers. This run found its cause in the wires, mended it with
two edits to one net, and took the layout through a whole sign-off run.

Cause
-----

The net ``_025309_`` drops from M2 to the Y pin of ``_083780_``
(``NAND5xp2``) by a VIA12 at (73.989, 111.465). The pin's bar lies at x
73.989 to 74.007, so the via's M1 pad (18 nm wide) stands out 9 nm to the
left of it, towards the Y pin of ``_083786_`` (``MAJIxp5``) in the
abutting cell, whose bar ends at x 73.963 and y 111.447. Under the pad the
router had added an M1 patch down to y 111.446. The final DEF:

::

    - _025309_ ( _083785_ C ) ( _083780_ Y ) + USE SIGNAL
      + ROUTED M3 ( 73989 111465 ) ( * 111591 )
      ...
      NEW M1 ( 73989 111465 ) VIA12
      ...
      NEW M1 ( 73989 111465 ) RECT ( -9 -19 9 -11 )  ;

The patch runs 1 nm alongside the other pin at 17 nm, against the rule's
18 nm. The two trials below were read with the router's checker
(``drt::check_drc``, over a box of about 12 by 12 um round the marker, with
sign-off's tile size) on the routed database of full_9b3425f:

.. list-table::
   :header-rows: 1

   * - wire of ``_025309_``
     - markers in the box
   * - as routed
     - 1, Metal Spacing on M1 (the router's marker)
   * - patch removed
     - 1, Corner Spacing on M1, pad corner to pin corner
   * - via moved to x 73.998, joined by M2, patch removed
     - 0

Fix
---

Commit ``376aed7`` adds a wire ECO stage after the timing ECO
(``flow/wire_eco.py``, with the edits in ``flow/wire_eco_edits.txt``). It
decodes the net's wire, moves the VIA12 9 nm to the middle of the pin's
bar, joins it on M2 to the M2/M3 stack that stays in place, drops the
patch, and encodes the wire again. Each edit must match exactly one place
in the wire, or the stage stops. The router's checker runs over the box
before the edits (a marker must be there, or the list does not fit the
routing) and after them (none may be left). It was seen to stop on a
malformed edit list (``make wire-eco-bad``, also in ``make test``), on an
edit that matches nothing (FLW-0983), and on a check that expects markers
where there are none (FLW-0991).

From the flow's log of this run:

::

    [INFO FLW-0989] wire ECO: 1 markers in (67.963, 105.446) - (79.989, 117.465) um on .../5_5_repair.odb.
    [INFO FLW-0990] wire ECO:   Metal Spacing on M1 at (73.963, 111.446) - (73.980, 111.447)
    [INFO FLW-0987] wire ECO: _025309_: move_via VIA12 73989 111465 73998 111465 made.
    [INFO FLW-0987] wire ECO: _025309_: drop_patch M1 73989 111465 -9 -19 9 -11 made.
    [INFO FLW-0989] wire ECO: 0 markers in (67.963, 105.446) - (79.989, 117.465) um on .../5_6_wire_eco.odb.

Run
---

The run went on in the build of ``runs/clean_f604b20.rst``: the routed
layout of commit ``f604b20`` (full_60325d1's, rebuilt exactly) and the
ECO of commit ``9b3425f`` (run full_9b3425f). With commit ``376aed7`` the
clone ran the wire ECO and the final stage (``make final
FLOW_THREADS=4``), the bump feed points and the whole sign-off run. That
run gave **SIGNOFF FAIL** with 26 checks passed: sign-off's router check
found no marker, and routing failed only because the pending row of the
marker was now stale ("nothing fails under the pending row ... remove
the row"). The kit's deck passed (drc, 0 violations).

Commit ``604adad`` removed the row. The whole sign-off run again, on the
same layout, gave:

::

    PASS  routing      6 of 6 items passed, 1114 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - full_9b3425f
     - full_376aed7
   * - router markers (sign-off)
     - 1 (M1)
     - 0
   * - DRC deck
     - 0
     - 0
   * - setup slack SS / TT / FF
     - +5.4 / +129.8 / +148.6 ps
     - +5.4 / +129.8 / +148.6 ps
   * - hold slack SS / TT / FF
     - +21.2 / +16.7 / +10.2 ps
     - +21.2 / +16.7 / +10.2 ps
   * - shift mode setup SS, hold FF
     - +4.376 ns, +10.2 ps
     - +4.376 ns, +10.2 ps
   * - clock slew (sign-off)
     - 59.4 ps
     - 59.4 ps
   * - IR drop
     - 1.95% (13.7 mV)
     - 1.95% (13.7 mV)
   * - power, workload
     - 93.8 mW
     - 93.8 mW
   * - placed cells, cell area, utilization
     - 79,564, 9,223 um2, 55.3%
     - 79,564, 9,223 um2, 55.3%
   * - wire length, vias
     - 653,142 um
     - 653,142 um, 946,242

``make own-checks`` then passed on this layout with commit ``604adad``:
the cell audit of every stage (SLVT 27.1% synthesized, 19.5% placed,
21.6% on the wire ECO's database and the final one), the four-state reset
simulation (60 passed), the scan shift simulation of the final netlist
(8 chains of 849 to 850 flip-flops, 1,797 checks, 0 errors), the chain
check, the clock report at three corners and on its bad input, and the
floorplan check.

The layout picture in the README (``runs/mca_final.png``) is of this run's
final database (``make picture-final``).

This run is not a run of one commit from a clean checkout: its stages up
to fill came from ``f604b20`` and the ECO from ``9b3425f``. A clean
rebuild with ``make signoff FLOW_THREADS=12`` of the same flow is recorded
separately.

The ECO's bogus setup figure
----------------------------

The timing ECO's last session reads a worst setup slack of -1,228.5 ps
after its 14 swaps at the slow and fast corners, while sign-off reads
+5.4 ps. In separate sessions, loaded exactly as that one (both corners,
the ECO's extraction, the constraints read after it), the routed database
read +5.37 ps. With the 14 swaps undone and then made again one at a
time, in the logged order, the worst setup slack stayed at -7.27 ps until
the fourth swap and +5.37 ps after it, and never fell below. The figure
therefore does not come from the swaps that the ECO keeps; the swaps it
tries and takes back in its hold loop are the remaining suspect, which
was not tested.
