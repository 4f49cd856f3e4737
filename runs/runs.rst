mca runs
========

Each row is one run of the flow. Setup and hold are at the slow and fast
corners with 5% derates and the specification's uncertainty. Before the
clock tree they use ideal clocks and placement parasitics, so placed hold
figures are not meaningful. The first table holds the runs that stopped at
placement, the second those that went on to routing. The record of each run
that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 9 11 11 10 9 7 13

   * - run
     - ``NUM_DEST``
     - stage reached
     - placed cells
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - cell area, um\ :sup:`2`
   * - trial64
     - 64
     - global placement
     - 82,746
     - -0.061
     - -0.620
     - -0.014
     - not routed
     - not routed
     - 9,294
   * - trial48_area
     - 48
     - global placement
     - 79,433
     - -0.027
     - -0.056
     - -0.014
     - not routed
     - not routed
     - 7,885
   * - trial48
     - 48
     - global placement
     - 69,036
     - -0.030
     - -0.334
     - -0.014
     - not routed
     - not routed
     - 7,804
   * - ci_051cd7c
     - 48
     - global placement
     - 69,321
     - -0.020
     - -0.186
     - -0.014
     - not routed
     - not routed
     - 7,828
   * - ci_cf59461
     - 48
     - global placement
     - 69,565
     - -0.058
     - -0.471
     - -0.014
     - not routed
     - not routed
     - 7,859
   * - ci_2457c53
     - 48
     - global placement
     - 67,200
     - -0.060
     - -0.920
     - -0.014
     - not routed
     - not routed
     - 7,717
   * - ci_4da0b0e
     - 48
     - global placement
     - 70,973
     - -0.210
     - -1.654
     - -0.014
     - not routed
     - not routed
     - 8,064
   * - ci_2cbb8a1
     - 48
     - global placement
     - 70,619
     - -0.033
     - -0.655
     - -0.014
     - not routed
     - not routed
     - 8,026
   * - grt_051cd7c
     - 48
     - global route
     - not counted
     - -0.068
     - -1.257
     - 0 violations
     - 0
     - not routed
     - not measured
   * - full_3520e9c_m7
     - 48
     - placement
     - not counted
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read

Records: ``trial64.rst``, ``trial48_area.rst``, ``trial48.rst``,
``ci_051cd7c.rst``, ``grt_051cd7c.rst``, ``ci_cf59461.rst``, ``ci_2457c53.rst``,
``ci_4da0b0e.rst``, ``ci_2cbb8a1.rst``; full_3520e9c_m7 is described in
``full_25689e6.rst``. The picture ``mca_place.png`` is a reduced copy of the
flow's placement picture of ``ci_2cbb8a1``, made by ``make picture``.

Functional runs of ``signoff`` are named ``func`` and a number. ``func2``
(``--only lock,design,bench,coverage,mutants`` on commit ``8926b32``) passed
all five checks: 11 bench runs in 2.3 s of simulation, 100% of lines and of
branches, 29 of 30 mutants and 20 of 20 control mutants caught. The one
survivor, a clock-gate enable of the table path held on, changes nothing at
the ports.

``func3`` (the same checks on commit ``4da0b0e``) passed all five: 100% of
lines and of branches, 30 of 30 mutants and 20 of 20 control mutants
caught.

``func4`` (the same checks on commit ``2cbb8a1``) passed all five with the
same figures: 100% of lines and branches, 30 of 30 and 20 of 20 mutants.

``func5`` (the same checks on commit ``8954610``, whose RTL is that of
``2cbb8a1``, the freezing commit) passed all five: 15 bench runs, 100% of
556 lines and of 183 branches, 30 of 30 mutants and 20 of 20 control
mutants caught. Coverage has been part of the CI test since this run.

.. list-table:: Runs past placement
   :header-rows: 1

   * - run
     - stage reached
     - placed cells
     - setup WNS, ns
     - setup TNS, ns
     - hold
     - overflow
     - DRC
     - cell area, um\ :sup:`2`
     - record
   * - full_569b860
     - detailed routing; fill failed
     - 70,792 (placement)
     - -0.070 (global route)
     - -0.775
     - 2 violations (global route)
     - not read
     - not read
     - 8,096 (placement)
     - full_569b860.rst
   * - full_8954610
     - detailed routing, stopped in its second pass
     - 70,846 (placement)
     - -0.035 (global route)
     - -0.183
     - 0 violations (global route)
     - 0
     - 33,706 after the first pass
     - 8,101 (placement)
     - full_8954610.rst
   * - full_aac10d4
     - final layout, GDS, whole sign-off run
     - 77,645 (final)
     - -0.065 (sign-off, func, SS)
     - -0.895
     - +0.002 func (FF); -0.352 shift (SS)
     - 0
     - 1 router marker; 0 from the DRC deck
     - 8,989 (final)
     - full_aac10d4.rst
   * - full_8efff6b
     - global route, stopped in repair
     - 72,649 (placement)
     - -0.128 (global route, in repair)
     - not read
     - not read
     - 0
     - not routed
     - 8,308 (placement)
     - full_8efff6b.rst
   * - full_25689e6
     - global route, stopped in hold repair
     - 72,649 (placement)
     - -0.152 (global route)
     - not read
     - -0.176 (global route, in repair)
     - 0
     - not routed
     - 8,308 (placement)
     - full_25689e6.rst
   * - full_f6b8f17
     - global route, stopped in repair
     - 72,649 (placement)
     - -0.705 (global route, before repair)
     - not read
     - -0.037 (tree's repair)
     - 0
     - not routed
     - 8,308 (placement)
     - full_f6b8f17.rst
   * - eco_f97e995
     - ECO on full_aac10d4's routed database; detailed routing failed
     - not read
     - +0.019 (ECO's extraction, before routing)
     - not read
     - -0.175 shift-mode crossings
     - not run
     - 2,882,871 markers after the first pass, then a crash
     - not read
     - eco_f97e995.rst
   * - trials_8c7a2c6
     - placements of the M7 strap pitch, a gated-tree buffer move on full_25689e6's tree, the threshold-voltage ECO on full_aac10d4's routed database
     - not read
     - -0.004 (ECO on full_aac10d4, flow's extraction, without the don't-use list)
     - -0.004
     - not read
     - not routed
     - not routed
     - not read
     - trials_8c7a2c6.rst
   * - full_8c7a2c6
     - final layout after the threshold-voltage ECO, GDS, whole sign-off run
     - 79,675 (final)
     - +0.010 (sign-off, func, SS)
     - 0
     - +0.001 both modes (FF)
     - 0
     - 2 router markers; 0 from the DRC deck
     - 9,235 (final)
     - full_8c7a2c6.rst

   * - full_60325d1
     - final layout after the threshold-voltage ECO of commit ``4e31ef8``, GDS, whole sign-off run (SIGNOFF OPEN)
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0067 both modes (FF)
     - 0
     - 1 router marker; 0 from the DRC deck
     - 9,223 (final)
     - full_60325d1.rst

   * - clean_3c2c8c3
     - ``make signoff`` end to end: final layout, GDS, whole sign-off run (SIGNOFF FAIL), own checks (clock report fails at TT)
     - 79,564 (final)
     - -0.007 (sign-off, func, SS)
     - -0.007
     - pass
     - 0
     - 1 router marker
     - not read
     - clean_3c2c8c3.rst

   * - full_37ae554
     - final layout after the ECO and the routing repair (one cell moved, other nets held), GDS, whole sign-off run (SIGNOFF FAIL: routing, drc)
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0099 both modes (FF)
     - 0
     - 21 router markers (M2 to M4); 10 from the DRC deck
     - 9,223 (final)
     - clean_f604b20.rst

   * - full_9b3425f
     - final layout after the ECO (hold aim 10 ps), GDS, whole sign-off run (SIGNOFF OPEN)
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0102 both modes (FF)
     - 0
     - 1 router marker; 0 from the DRC deck
     - 9,223 (final)
     - clean_f604b20.rst

   * - full_376aed7
     - full_9b3425f's layout with the wire ECO at the M1 marker, final stage, GDS, whole sign-off run (SIGNOFF PASS with commit ``604adad``)
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0102 both modes (FF)
     - 0
     - 0
     - 9,223 (final)
     - full_376aed7.rst
   * - clean_92fd79d
     - ``make signoff FLOW_THREADS=12`` of commit ``92fd79d`` from a clean checkout on a new machine: GDS, whole sign-off run (SIGNOFF PASS), own checks pass
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0102 both modes (FF)
     - 0
     - 0
     - 9,223 (final)
     - clean_92fd79d.rst
   * - resume_c51f968
     - ``make signoff FLOW_THREADS=12`` of commit ``c51f968`` from the timing ECO on clean_92fd79d's routing: the same final layout, whole sign-off run (SIGNOFF PASS), own checks pass, the clock gating check included
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0102 both modes (FF)
     - 0
     - 0
     - 9,223 (final)
     - resume_c51f968.rst
   * - clean_708df7c
     - ``make signoff FLOW_THREADS=12`` of commit ``708df7c`` from a clean checkout in the work area: the same final layout as clean_92fd79d, whole sign-off run (SIGNOFF PASS, 28 passed, lock included), own checks, views and picture
     - 79,564 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0102 both modes (FF)
     - 0
     - 0
     - 9,223 (final)
     - clean_708df7c.rst
   * - gates_3172969 T1, T2
     - global route at 3 threads from clean_3172969's placement, with the clock gate balance and SRAM hook-up by latency (T1), and the 40 um gate clustering too (T2)
     - 83,642 and 83,504 (global route)
     - +0.005 and +0.015 (global route)
     - 0
     - +0.014 and +0.013 (global route)
     - 0
     - not routed
     - not read
     - gates_3172969.rst
   * - clean_3172969
     - ``make signoff`` of commit ``3172969`` from a clean checkout at the default 12 threads (sign-off FAIL on one path, -1.03 ps), then ``make signoff`` of ``8ca7a1e`` in the same work area from the ECO on: whole sign-off run (SIGNOFF PASS, 29 passed, lock, die-area goal and seven faults included), own checks, views with their checks, picture
     - 77,909 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0100 both modes (FF)
     - 0
     - 0 (no router marker, no hand edit)
     - 9,084 (final)
     - clean_3172969.rst
   * - release_da4e6e9
     - ``make signoff`` of commit ``da4e6e9`` (the clock gate balance, SRAM hook-up by latency and 40 um gate clustering back in the flow) from a clean checkout at the default 12 threads: whole sign-off run (SIGNOFF PASS, 29 passed), own checks, views with their checks, picture; then ``signoff run --release`` on the same build against the commit's ``runs/signoff.csv``
     - 77,986 (final)
     - +0.022 (sign-off, func, SS)
     - 0
     - +0.0100 func, +0.0048 shift (FF)
     - 0
     - 0 (no router marker, no hand edit)
     - 9,094 (final)
     - release_da4e6e9.rst
   * - eco1_eacba87
     - ``make eco1`` of commit ``eacba87`` (ECO 1, the counter clear keeps the increment of its edge) on the release 1.0 build of release_da4e6e9 at 12 threads, then the steps of ``make eco-signoff``: sign-off FAIL on two of the ECO's goals (hold at FF +9.29 ps, 1,136 nets routed again), own checks and view checks pass; three earlier runs of the stage stopped in detailed routing (two by hand after a fault of the patch showed on the global routes, eco1_709c0eb by DRT-1231)
     - 78,148 (final)
     - +0.022 (sign-off, func, SS)
     - 0
     - +0.0093 func, +0.0093 shift (FF)
     - 0
     - 0 (no router marker)
     - 9,107 (final)
     - eco1_eacba87.rst
   * - full_fc54159
     - ``make signoff`` of commit ``fc54159`` (release 1.1's layout: ECO 1, the pool and bridge repairs, the keep-out from the die, the cell list by function) in a new work area at the default 12 threads; the first global route, of ``35661dd``, stopped with an overflow of 6 at the keep-out's corner, and ``fc54159`` gives it 100 rounds: sign-off FAIL on two checks (two data pins at 322.8 ps slew, one port register's clock leaf at 119.3 ps slew and 70.0 ps late), both pending
     - 78,032 (final)
     - +0.005 (sign-off, func, SS)
     - 0
     - +0.0092 both modes (FF)
     - 0 (after 35 rounds)
     - 0 (no router marker, no hand edit)
     - 9,062 (final)
     - full_fc54159.rst
   * - full_1c1067d
     - ``make signoff`` of commit ``1c1067d`` (the tree stage gives a port register far from its leaf a leaf buffer of its own; the repair on the final global routes takes a 30% slew margin) in full_fc54159's work area at 12 threads, the stages from the clock tree on run again; stopped after the sign-off run: sign-off FAIL on clock slew at TT alone (two far pins of two gated leaves, 68.9 ps against 60), the electrical and port skew items pass
     - 78,230 (final)
     - +0.001 (sign-off, func, SS)
     - 0
     - +0.0097 both modes (FF)
     - 0 (after 34 rounds)
     - 0 (no router marker, no hand edit)
     - 9,092 (final)
     - full_1c1067d.rst
   * - leaf_f85624f
     - ``make signoff`` of commit ``f85624f`` (a clock leaf split in the ECO stage) on full_1c1067d's routed database: the split's detailed routing ended after 64 iterations with 1,348 spacing markers spread over the die; stopped by hand in the timing ECO, and the split reverted
     - not measured (9 leaf buffers added)
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 1,348 router markers
     - not measured
     - full_1c1067d.rst

   * - full_bc41601
     - ``make signoff`` of commit ``bc41601`` (the tree stage's leaf split of ``798b0c8``) in full_1c1067d's work area at 12 threads, the tree stage kept from a stopped run of ``0cd38db`` with the same flow files; stopped after the sign-off run: sign-off FAIL on setup at SS alone (-6.0 ps on ``in_valid`` to the S0 clock gate's enable) and on the clock slew row, no longer needed (worst clock pin 30.3 ps at TT)
     - 78,138 (final)
     - -0.006 (sign-off, func, SS)
     - 0
     - +0.0101 both modes (FF)
     - 0 (after 20 extra rounds)
     - 0 (no router marker, no hand edit)
     - 9,082 (final)
     - full_bc41601.rst
   * - full_b9801b1
     - ``make signoff`` of commit ``b9801b1`` (the ECO may take a clock gate whose enable misses setup one threshold faster; the clock slew row removed) in the same work area at 12 threads, the stages up to detailed routing kept: the ECO took the S0 gate to LVT; SIGNOFF PASS with 29 checks passed, own checks, views and view checks run
     - 78,138 (final)
     - +0.022 (sign-off, func, SS)
     - 0
     - +0.0093 both modes (FF)
     - 0 (routes of full_bc41601)
     - 0 (no router marker, no hand edit)
     - 9,082 (final)
     - full_b9801b1.rst

   * - release_49f72b1
     - ``signoff run signoff/mca.toml --release -j 12`` on commit ``49f72b1`` on the build of full_b9801b1: SIGNOFF PASS with 30 checks passed, release 1.1
     - 78,138 (final)
     - +0.022 (sign-off, func, SS)
     - 0
     - +0.0093 both modes (FF)
     - 0 (routes of full_bc41601)
     - 0 (no router marker, no hand edit)
     - 9,082 (final)
     - release_49f72b1.rst
   * - eco_e102bb0
     - ``make final`` of commit ``e102bb0`` (the ECO reads the constraints again after a swap in the clock network) in a copy of full_b9801b1's work area, the stages up to detailed routing kept: the same eight swaps, the ECO now reads +30.0 ps on the S0 gate's enable (was +45.5); final DEF, netlist and SDC identical to full_b9801b1's; sign-off not run on it
     - 78,138 (final)
     - +0.022 (the ECO's own, slow corner)
     - 0
     - +0.0093 (the ECO's own, fast corner)
     - 0 (routes of full_bc41601)
     - not run (the layout of full_b9801b1)
     - 9,082 (final)
     - eco_e102bb0.rst
   * - clean_de596b3
     - ``make signoff`` of a fresh clone of commit ``de596b3`` with an empty work area, 12 threads, on a new machine: the router's counts, wire and vias and the ECO's swaps as in full_bc41601 and full_b9801b1; SIGNOFF PASS with 28 checks passed (lock not applicable in that folder), ``runs/signoff.csv`` written byte for byte as committed; own checks, views, view checks and picture pass
     - 78,138 (final)
     - +0.022 (sign-off, func, SS)
     - 0
     - +0.0093 both modes (FF)
     - 0
     - 0 (no router marker, no hand edit)
     - 9,082 (final)
     - clean_de596b3.rst

Records of analyses and placement trials without a row: ``clock_708df7c.rst``
(the ``core_clk`` skew of clean_708df7c), ``trials_708df7c.rst`` (the
placement length, four placements to placement only), ``ahb_e9c71e2.rst``
(runs ahb_e9c71e2 and ahb_24b872e of the AHB-Lite wait-state simulation;
the first found the interface's bounds wrong for a second access in the
fabric reset's hold).

``runs/mca_final.png`` is a reduced picture of the final layout of
full_b9801b1, made by ``make picture-final`` at the end of that run's
``make signoff``, and ``runs/eco1_area.png``
shows the cells and wires that ECO 1 added in run eco1_eacba87.
``runs/signoff.csv`` holds the figures that the whole sign-off run of
``make signoff`` in full_b9801b1 recorded for ``mca`` (before it, those of
full_1c1067d and full_fc54159), and those that
the sign-off run of eco1_eacba87 recorded for ``mca-eco1``. Release
1.0's figures for ``mca`` are those of release_da4e6e9, in the file at commit
``c94dd2a``; before that run, the file held those of clean_3172969,
against which the release run's record check compared. The runs
full_9b3425f, full_376aed7, clean_92fd79d, resume_c51f968 and
clean_708df7c had recorded the same figures as each other, of an earlier
layout.

``func6`` (the same checks on commit ``8efff6b``, with the dequeue error
bits on the free clock) passed all five, with two survivors: a constant of
one slice's depth clamp and ``u_table.s1_read_q`` stuck at 1. The bench of
commit ``20a052f`` added checks for the first, and ``func7`` (the same
checks on ``20a052f``) passed all five with the second as the only
survivor. The README gives the reason it is taken as equivalent.
