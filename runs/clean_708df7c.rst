clean_708df7c: the current commit from a clean checkout to SIGNOFF PASS
=======================================================================

Commit ``c51f968`` had been run only from the timing ECO on, and the
commits after it changed the clock report's file names and added the
hand-off views and the layout picture to ``make signoff``. This run
rebuilt the design from a clean checkout of ``708df7c`` with the one
command.

Run
---

``make signoff FLOW_THREADS=12`` on a fresh clone of commit ``708df7c``
in the work area, with ``build/`` linked to an empty folder, started at
15:46. A CI run of the same commit (``.ci/run``, 8 threads, lower
priority) ran beside it for its first 26 minutes and passed.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - note
   * - synthesis
     - 15:50
     - 70,016 logic cells
   * - placement
     - 16:04
     - HPWL 516,224.5 um after detailed placement, as in clean_92fd79d
   * - clock tree and repair
     - 16:23
     -
   * - global route
     - 16:55
     - 786,190 um, as in clean_92fd79d
   * - detailed route
     - 19:25
     - 2 h 30 min, 30.5 GB; the same count of violations after every
       iteration as clean_92fd79d, ending with the single M1 marker
   * - fill, timing ECO
     - 19:31
     - every ``eco:`` line the same as in resume_c51f968, ending at
       +5.37 ps setup and +10.18 ps hold
   * - wire ECO
     - 19:32
     - 1 marker in the box before the two edits, 0 after
   * - final, GDS, bump feed points
     - 19:38
     -
   * - whole sign-off run
     - 19:56
     - SIGNOFF PASS, 28 passed
   * - own checks, views, picture
     - 20:05
     - all pass

::

    [INFO FLW-0989] wire ECO: 1 markers in (67.963, 105.446) - (79.989, 117.465) um on build/flow/results/asap7/mca/base/5_5_repair.odb.
    [INFO FLW-0987] wire ECO: _025309_: move_via VIA12 73989 111465 73998 111465 made.
    [INFO FLW-0987] wire ECO: _025309_: drop_patch M1 73989 111465 -9 -19 9 -11 made.
    [INFO FLW-0989] wire ECO: 0 markers in (67.963, 105.446) - (79.989, 117.465) um on build/flow/results/asap7/mca/base/5_6_wire_eco.odb.

The final netlist is byte for byte the same as clean_92fd79d's, the final
DEF is the same apart from its date, and the GDS is the same record by
record apart from the library and structure dates.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 680 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 717 s
    PASS  rtl          7 of 7 items passed, 864 s
    SIGNOFF PASS mca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone stood beside the locked limits this time, so the lock check ran
in the whole run and passed (2 of 2 items). ``--record`` wrote the same 17
figures as the committed ``runs/signoff.csv`` (``git status`` clean in the
clone afterwards), so every figure of clean_92fd79d stands for this run.

Own checks
----------

::

    audit: 1_2_yosys.v: 70034 instances, 70016 logic cells, SLVT 27.1%
    audit: 3_place.odb: 78012 instances, 72400 logic cells, SLVT 19.5%
    audit: 4_cts.odb: 84261 instances, 78649 logic cells, SLVT 19.4%
    audit: 5_1_grt.odb: 85176 instances, 79564 logic cells, SLVT 21.5%
    audit: 6_final.odb: 193516 instances, 79564 logic cells, SLVT 21.6%
    audit: 6_final.v: 79582 instances, 79564 logic cells, SLVT 21.6%
    audit: every instance is on the approved list
    xreset: rtl, strict gates: 60 passed, 0 failed
    scan shift: 1797 checks, 0 errors
    check_scan: lengths 849 to 850, 0 failures
    check_gating: 6808 flip-flops and latches, 6617 behind 191 clock gates (97.2%), 191 on the free clock
    clock_report: every port register within 50.0 ps of its clock's mean arrival

The clock report's figures at all three corners equal those that the
integration notes give. The bad-input run of the clock report now writes
``clock_slow_4_cts_bad.rpt``, and the final layout's reports
(``clock_slow_6_final.rpt`` and the others) stay as the good runs wrote
them.

``make views`` then wrote the hand-off views, each corner in its own
session. The Liberty models, the abstract and both constraint files are
the same as those of clean_92fd79d apart from dates. ``make
picture-final`` drew ``runs/mca_final.png`` again; it differs from the
committed file in its bytes and in no pixel. The whole target ended with
exit status 0 after 4 h 20 min.

The worst ``fab_clk`` path in the slow corner's setup report is
``fab_rst_n`` to ``ahb_hreadyout`` under its maximum delay, at
+0.0968 ns; earlier records gave it as +96.9 ps.
