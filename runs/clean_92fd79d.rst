clean_92fd79d: one commit from a clean checkout to SIGNOFF PASS
================================================================

The layout of full_376aed7 passed sign-off, but its stages came from three
commits. This run rebuilt everything from one commit on a newly set-up
machine, whose ``/var/cache`` held no earlier build.

Run
---

``make signoff FLOW_THREADS=12`` on a fresh clone of commit ``92fd79d``,
with ``build/`` linked to an empty folder, started at 06:25. The flow
scripts are those of commit ``376aed7``; the later commits changed only
records, the README, the pending list and the formal mutant check.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - note
   * - synthesis
     - 06:28
     - 70,016 logic cells
   * - placement
     - 06:42
     - HPWL 516,224.5 um after detailed placement, as in full_60325d1
   * - clock tree and repair
     - 06:59
     -
   * - global route
     - 07:26
     - 786,190 um, no overflow, as in full_60325d1
   * - detailed route
     - 09:37
     - 7,799 s; 29,871 markers after the first pass, then the single M1
       marker of every earlier run (``_025309_`` against ``_025315_``)
   * - fill, timing ECO
     - 09:45
     - 61 setup swaps, 1 at the typical corner, 14 at the slow and fast
   * - wire ECO
     - 09:46
     - 1 marker in the box before the two edits, 0 after
   * - final, GDS, bump feed points
     - about 09:48
     -
   * - whole sign-off run
     - 10:10
     - SIGNOFF PASS
   * - own checks
     - about 10:15
     - all pass

The wire ECO's log:

::

    [INFO FLW-0989] wire ECO: 1 markers in (67.963, 105.446) - (79.989, 117.465) um on .../5_5_repair.odb.
    [INFO FLW-0987] wire ECO: _025309_: move_via VIA12 73989 111465 73998 111465 made.
    [INFO FLW-0987] wire ECO: _025309_: drop_patch M1 73989 111465 -9 -19 9 -11 made.
    [INFO FLW-0989] wire ECO: 0 markers in (67.963, 105.446) - (79.989, 117.465) um on .../5_6_wire_eco.odb.

Sign-off
--------

::

    PASS  routing      6 of 6 items passed, 605 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  rtl          7 of 7 items passed, 887 s
    SIGNOFF PASS mca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stands outside the project's work area, where the locked
limits are not found, so lock was not applicable in that run.
``signoff run --only lock`` from the work area passed (2 of 2 items), and
the clone's limits file is the same as the committed one.

``--record`` wrote ``runs/signoff.csv`` with the same 17 figures as the
committed file (``git diff`` empty in the clone). Every figure of the
report equals full_376aed7's:

.. list-table::
   :header-rows: 1

   * - figure
     - full_376aed7
     - clean_92fd79d
   * - setup slack SS / TT / FF
     - +5.4 / +129.8 / +148.6 ps
     - +5.4 / +129.8 / +148.6 ps
   * - hold slack SS / TT / FF
     - +21.2 / +16.7 / +10.2 ps
     - +21.2 / +16.7 / +10.2 ps
   * - shift mode setup SS
     - +4.376 ns
     - +4.376 ns
   * - worst fab_clk path SS
     - +96.9 ps (full_60325d1)
     - +96.9 ps
   * - port-register spread, core_clk, SS / TT / FF
     - 12.7 / 8.8 / 7.5 ps
     - 12.7 / 8.8 / 7.5 ps
   * - clock slew
     - 59.4 ps
     - 59.4 ps
   * - IR drop VDD / VSS
     - 1.95% / 1.81%
     - 1.95% / 1.81%
   * - power, workload
     - 93.8 mW
     - 93.8 mW
   * - placed cells, cell area
     - 79,564, 9,223 um2
     - 79,564, 9,223 um2
   * - wire length, vias
     - 653,142 um, 946,242
     - 653,142 um, 946,242
   * - router markers, DRC deck
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%

Own checks
----------

``make own-checks``, run by the same target:

::

    audit: 1_2_yosys.v: 70034 instances, 70016 logic cells, SLVT 27.1%
    audit: 3_place.odb: 78012 instances, 72400 logic cells, SLVT 19.5%
    audit: 6_final.odb: 193516 instances, 79564 logic cells, SLVT 21.6%
    audit: every instance is on the approved list
    xreset: rtl, strict gates: 60 passed, 0 failed
    scan shift: 1797 checks, 0 errors
    check_scan: lengths 849 to 850, 0 failures
    clock_report: every port register within 50.0 ps of its clock's mean arrival
    clock_report: FAIL: core_clk: port register clock pin u_in.s0_valid$_SDFF_PN0_/CLK is +234.7 ps from the mean arrival
    flow: the clock report failed on the bad input, as it must
    check_floorplan: 6_final.odb meets the floorplan targets

The audit also passed on the clock-tree, global-route, ECO, wire-ECO and
routed databases and on the final netlist. The log shows no make error
other than the clock report's deliberate one on its bad input; the exit
status of the whole target was not captured.

``make picture-final`` drew ``runs/mca_final.png`` again from this run's
final database; it shows the same picture as full_376aed7's, and only the
file's bytes differ. ``make views`` wrote the hand-off views from it in
5.5 minutes on 4 threads.

The ECO's bogus setup figure
----------------------------

The ECO's last session (slow and fast corners) read again, at its end:

::

    eco: 14 swaps at slow fast, SLVT share 21.6%
    worst slack max -1228.53
    worst slack min 10.18

A copy of that session was run on this build's database in a folder of
its own, with the worst setup slack printed after every endpoint of each
pass. It fell from +5.37 to -922.43 ps within the loop of the first hold
endpoint, and to -1,228.53 ps within a later one. A second copy, which
also printed the worst slack after every swap and every swap taken back in
the hold pass, read +5.37 ps after each of them and at its end:

::

    eco: 14 swaps at slow fast, SLVT share 21.6%
    worst slack max 5.37
    worst slack min 10.18
    tns max 0.00

Both copies made the same 14 swaps, in the same order, as the flow's
session. The figure therefore comes from the timer's incremental update
when the hold pass replaces cells between path queries to single
endpoints, and not from the swaps. The second copy's figures equal
sign-off's. The flow's script was not changed in this commit, so its log
still shows the stale figure. Whether the per-cell setup check inside the
hold pass reads stale slacks too was not tested; sign-off judges the
result in any case.
