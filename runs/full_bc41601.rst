full_bc41601: release 1.1's layout with the tree stage's leaf split
===================================================================

This run is ``make signoff`` of commit ``bc41601`` at the default 12
threads, in the work area of run full_1c1067d, with no hand edit. Its flow
is that of commit ``798b0c8``: the tree stage (``flow/post_cts.tcl``)
splits a clock leaf whose sinks lie more than 40 um apart, keeping the
leaf buffer for the largest group of sinks and giving each other group a
copy of it, driven from the same net and placed at the group's centroid.

The stamps kept synthesis, floorplan, placement and the clock tree. The
tree stage had been run by a ``make signoff`` of ``0cd38db`` in this work
area, which was stopped before detailed routing; ``0cd38db`` and
``bc41601`` have the same flow files, so this run routed that tree.

The clock tree
--------------

The tree stage took 14 min 47 s. It split 15 leaves and added 17 leaf
buffers, and inserted 4,385 hold buffers. Among the splits:

::

   [INFO FLW-0950] Clock tree: 4 of the 8 sinks of clknet_3_1_0_u_admit.s7_clk form a group of their own and get leaf buffer clkbuf_3_1_0_u_admit.s7_clk_split_2.
   [INFO FLW-0950] Clock tree: 1 of the 7 sinks of clknet_3_5__leaf_u_table.s3_clk form a group of their own and get leaf buffer clkbuf_3_5__f_u_table.s3_clk_split_1.
   [INFO FLW-0951] Clock tree: 15 leaves split, 17 leaf buffers added.

Global routing
--------------

Global routing ended with no overflow after 20 extra rounds (724,425 um;
run full_1c1067d: round 34, 726,588 um). The repair on the global routes
found 80 slew violations at the 15% margin and inserted 124 buffers in 75
nets; the timing repair ended at +5.3 ps in its own table, on ``in_valid``
to the S0 clock gate's enable (run full_1c1067d: -1.6 ps); hold repair
inserted 175 buffers; the last repair, at the 30% slew margin, found 103
violations and inserted 138 buffers in 84 nets. The route stage's global
part took 30 min 51 s.

Detailed routing
----------------

Detailed routing ended with no marker after 7 iterations (32,639, 5,361,
4,039, 152, 11, 4, 4, 0), in 1 h 26 min with 31.3 GB at its peak.

The ECO and sign-off
--------------------

The ECO read setup -5.19 ps on the extracted routes, on ``in_valid`` to
``u_in.u_s0_gate.u_icg/ENA``, and could not mend it: every data cell of
the path was already SLVT, and the clock shift found no move that kept
the other paths. It made 6 hold swaps at the slow and fast corners.

``signoff run signoff/mca.toml -j 12 --record`` gave SIGNOFF FAIL with 27
checks passed:

::

   FAIL  slack        38 of 39 items passed, 220 s
        fail setup/func/SS: -0.005959 ns (at least 0), in_valid to u_in.u_s0_gate.u_icg/ENA; 1 of 14858 endpoints miss, by 0.005959 ns in all
   FAIL  clocks       13 of 14 items passed, 641 s
        fail pending/slew/*: nothing fails under the pending row mca:clocks:slew/*: remove the row
   SIGNOFF FAIL mca (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

The leaf split did what it was for: the worst register clock pin reads
30.3 ps of slew at TT (run full_1c1067d: 68.9 ps), and the clock check
fails only because the pending row for it is no longer needed. Port
registers are within 23.9 ps of their clock's mean at SS. Hold is +30.8 ps
at SS, +19.7 ps at TT and +10.1 ps at FF in both modes; the worst data
slew is 282.4 ps at SS; DRC 0 on the default draw; IR drop 1.95%; power
94.0 mW; 78,138 placed cells, 9,082.3 um2 of cell area, 597,123 um of
wire.

The one miss is setup at SS, by 6.0 ps, on the path that was also the
thinnest in run full_1c1067d (+1.45 ps there):

::

   0.8749 ^ input external delay (from the register mean, 474.9 ps)
   0.9559 ^ place20338/Y (BUFx12f_ASAP7_75t_SL)
   1.0188 v place17800/Y (BUFx6f_ASAP7_75t_SL)
   1.0796 ^ _128692_/Y (NAND2x2_ASAP7_75t_SL)   25.8 fF, 173.6 ps slew
   1.1139 ^ u_in.u_s0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   1.2281   u_in.u_s0_gate.u_icg/CLK
  -0.0902   library setup time
  -0.0060   slack (VIOLATED)

The gate's clock comes 247 ps before the register that the input delay
counts from, and the NAND drives 25.8 fF to the gate, which sees 196 ps of
slew. At that slew ICGx1 needs 90 ps of setup in RVT
and 76 ps in LVT (the library's tables at SS). The global routes had
shown this path at +5.3 ps; the detailed routes and the extraction took
11 ps from it.

Sign-off asked for the clock slew row to be removed; commit ``b9801b1``
removes it. Commit ``a795263`` lets the ECO's setup mender take the clock
gate at the end of a missing path one threshold faster, kept only if the
path gains, no other endpoint falls below the setup target (or its own
lower slack) and worst hold stays at the aim. The run was stopped after
its sign-off run, in the own checks, since the ECO was to run again on the
same routes. The figures that its sign-off run recorded are not committed;
``runs/signoff.csv`` holds those of the run that followed it.
