full_1c1067d: release 1.1's layout with the tree stage's port-register leaves and the 30% slew margin
=====================================================================================================

This run is ``make signoff`` of commit ``1c1067d`` at the default 12
threads, in the work area of run full_fc54159, with no hand edit. Commit
``1c1067d`` changed two hooks, against the two checks that run full_fc54159
failed:

- the tree stage (``flow/post_cts.tcl``) gives a port register that lies
  more than 40 um from the other flip-flops of its leaf a copy of that
  leaf's buffer, driven from the same net and placed at the register;
- the repair on the final global routes (``flow/post_grt.tcl``) takes a
  slew margin of 30% where the earlier repairs take 15%.

The stamps kept synthesis, floorplan and placement, whose inputs had not
changed, and ran the clock tree and every stage after it.

Before the run
--------------

Two measurements on run full_fc54159's databases, made with scripts run
through the flow's ``run`` target and not committed, chose the changes:

- The far loads of ``net19406`` read 191 ps on the placement estimate,
  256.5 ps on the global routes of ``5_1_grt.odb`` and 321.7 ps on
  sign-off's extraction of the final layout, all at SS: the detailed
  routes gave 1.25 times the global-route slew. On those global routes
  279 pins were over 224 ps (320 ps less 30%), 135 over 240 ps and 35 over
  256 ps.
- On ``4_cts.odb``, of the 445 port registers two lay more than 40 um from
  the other flip-flops of their leaf: ``u_update.crd_valid_q`` (73.7 um,
  leaf ``clknet_4_9__leaf_core_clk_pin_tree_regs``) and
  ``u_update.deq_valid_q`` (69.4 um). The next one lay 28.4 um away.

The clock tree
--------------

::

   [INFO FLW-0948] Clock tree: port register u_update.crd_valid_q$_SDFF_PN0_, 73.7 um from the other flip-flops of clknet_4_9__leaf_core_clk_pin_tree_regs, gets leaf buffer u_update_crd_valid_q__SDFF_PN0__leaf.
   [INFO FLW-0948] Clock tree: port register u_update.deq_valid_q$_SDFF_PN0_, 69.4 um from the other flip-flops of clknet_4_6__leaf_core_clk_pin_tree_regs, gets leaf buffer u_update_deq_valid_q__SDFF_PN0__leaf.
   [INFO FLW-0949] Clock tree: 2 port registers given leaf buffers of their own.
   [INFO FLW-0926] Clock tree: 191 leaf buffers moved to their sinks.
   [INFO FLW-0947] Clock tree: SRAM clock pins from 446.8 to 485.1 ps at the slow corner, register mean 456.9 ps.
   [INFO FLW-0963] Clock tree: port registers changed in 1 passes, mean register arrival 457.6 ps at the slow corner.
   [INFO RSZ-0032] Inserted 4404 hold buffers.

The tree stage took 17 min 48 s.

Global routing
--------------

Global routing ended with no overflow in round 34 of the 100 allowed
(726,588 um; run full_fc54159: round 35, 726,344 um). The repair on the
global routes found 80 slew violations at the 15% margin and inserted 132
buffers in 78 nets; the timing repair ended at -1.6 ps on ``in_valid`` to
the S0 clock gate's enable; the last repair, at the 30% margin, found 85
and inserted 105 buffers in 66 nets. The route stage's global part took
32 min. On its result, a script of the same kind read the far loads of
the old ``net19406`` at 84 ps (the net was split), no pin over 280 ps, the
clock pins of ``deq_valid_q`` and ``crd_valid_q`` at 12 ps, and setup at
-6.9 ps on the same path.

Detailed routing
----------------

Detailed routing ended with no marker after 7 iterations (31,999, 5,140,
4,146, 93, 13, 13, 0), in 1 h 52 min with 30.4 GB at its peak (run
full_fc54159: 32,050 to 0 in 8, 1 h 23 min).

The ECO and sign-off
--------------------

The ECO read setup +4.08 ps and hold +3.38 ps on the extracted routes,
made 2 clock-side swaps at the typical corner, where it still saw four
register clock pins near or over the 60 ps limit (56.4 to 68.9 ps), and 14
hold swaps at the slow and fast corners, ending at setup +4.08 ps and hold
+10.03 ps.

``signoff run signoff/mca.toml -j 12 --record`` gave SIGNOFF FAIL with 27
checks passed:

::

   FAIL  electrical   13 of 14 items passed, 214 s
        fail pending/slew/*: nothing fails under the pending row mca:electrical:slew/*: remove the row
   FAIL  clocks       11 of 14 items passed, 542 s
        fail pending/port_skew/*: nothing fails under the pending row mca:clocks:port_skew/*: remove the row
        fail slew/func/TT: 68.932 ps (at most 60), u_table.s3_cost_q[4]$_DFF_P_/CLK; 2 of 6814 pins over
        fail slew/shift/TT: 68.932 ps (at most 60), u_table.s3_cost_q[4]$_DFF_P_/CLK; 2 of 6814 pins over
   SIGNOFF FAIL mca (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Both changes did what they were for: no data pin is over the slew limit
(worst 287.8 ps at SS, ``place19643/A``), and every port register is
within 50 ps of its clock's mean. The clock slew still fails, on two other
pins. The tree stage's leaf move puts each leaf buffer at the centroid of
its sinks, and some leaves of the small gated trees have sinks in two
places: one leaf of ``u_table.s3_clk`` drove six registers at x = 130 um
and ``u_table.s3_cost_q[4]`` at x = 18 um, 100 um from the buffer; one
leaf of ``u_admit.s7_clk`` drove four registers at x = 26 um, three at 133
to 137 um and one at 156 um. In run full_fc54159 the same leaves passed.
Every other check passed; setup at SS was +1.45 ps and hold at FF +9.71 ps.

The run was stopped after the sign-off run, before the own checks, the
views and the picture, since the layout was to change. The figures that
its sign-off run recorded are in ``runs/signoff.csv``, and the picture
``runs/mca_final.png`` was made afterwards on its build with
``make picture-final POST_NEEDS= FLOW_THREADS=2``.

The clock leaf split
--------------------

Commit ``f85624f`` adds a clock leaf split to the ECO stage
(``flow/leaf_eco.tcl``, settings ``LEAF_REACH=45 LEAF_GROUP=20`` in
``flow/flow.mk``). Its first run, ``make signoff`` of ``f85624f`` on this
run's routed database, split seven leaves (nine buffers added, two leaf
buffers moved with their dummy loads to the larger group of sinks, 25 nets
routed again):

::

   [INFO FLW-0951] Leaf split: 3 sinks of clknet_3_1_0_u_admit.s7_clk up to 59.1 um from clkbuf_3_1_0_u_admit.s7_clk move to clkbuf_3_1_0_u_admit.s7_clk_split_1 at (135.4, 68.2) um.
   [INFO FLW-0951] Leaf split: every sink of clknet_3_1_0_u_admit.s7_clk lies beyond the reach; clkbuf_3_1_0_u_admit.s7_clk moves to its 4 sinks up to 62.6 um away, at (26.4, 76.4) um.
   [INFO FLW-0951] Leaf split: 1 sinks of clknet_3_1_0_u_admit.s7_clk up to 81.8 um from clkbuf_3_1_0_u_admit.s7_clk move to clkbuf_3_1_0_u_admit.s7_clk_split_3 at (156.0, 84.1) um.
   [INFO FLW-0951] Leaf split: 1 sinks of clknet_3_5__leaf_u_table.s3_clk up to 99.6 um from clkbuf_3_5__f_u_table.s3_clk move to clkbuf_3_5__f_u_table.s3_clk_split_1 at (18.4, 53.9) um.
   [INFO FLW-0953] Leaf split: 9 leaf buffers added, 2 moved, 25 nets routed again: ...

The detailed router, run on the routed database with the flow's
arguments, went over the whole die in each of its first iterations, about
15 minutes each at 12 threads: 1,587 markers after the first and 1,349
after the second; then it stopped with DRT-1231 on
``u_regs.tbl_hi_q[1]/SI``, a pin of a net that the split did not touch.
The stage took that net's wires off and routed again: 2,940, 2,697, and
then 1,348 markers in every iteration up to the 64th, where the router
ended (560 metal spacing markers on M1, 775 on M2, 13 others). The markers
lie all over the die, most of them south and east of the middle, not at the
split leaves; their cause was not traced. The stage checked only that no
net was left unrouted, so it passed this database on to the timing ECO,
where the run was stopped by hand. Commit ``61956ca`` reverts ``f85624f``,
so the flow is again that of ``1c1067d``. A split of far leaf sinks
belongs in the tree stage, before routing.

The tree stage's split
----------------------

Commit ``798b0c8`` makes the split in the tree stage, before routing. Run
alone on this run's clock tree database (``4_cts.odb``) it found 15 leaves
and added 17 buffers. A ``make signoff`` of ``0cd38db``, started in this
work area, made the same 15 splits in its tree stage (14 min 47 s; 4,385
hold buffers), and its global route ended without overflow after 20 extra
rounds, with 724,425 um of wire. The timing repair on the global routes
ended with ``in_valid`` to the S0 gate's enable as its worst path at
+5.3 ps in the repair's own table (this run: -1.6 ps), and the repair at
the 15% slew margin inserted 124 buffers in 75 nets. That run was stopped
before detailed routing, at the end of the session, and is not in the run
table.
