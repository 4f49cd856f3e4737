gates_3172969: clock gates balanced by delay, SRAMs hung by latency
==================================================================

The clock analysis of clean_708df7c (``clock_708df7c.rst``) found the
``core_clk`` skew between clock gates, set by the tree builder's own
balance and widened by routing near the keep-out, and the SRAM clock pins
spread by the choice of the nearest leaf. Commits ``e509251`` and
``bb4538b`` change the clock tree stage:

- After the leaf moves, each clock gate's register mean is measured at the
  slow corner. A gate more than 20 ps early gets one to three ``BUFx12``
  stages at its clock input. A gate more than 20 ps late loses the
  builder's delay buffers where they form a chain of its own. No gate is
  moved up the tree, which made the late gates later still in the trial of
  ``clock_708df7c.rst``. Up to three passes are made.
- Each SRAM is moved to the leaf within 60 um that brings its clock pin
  nearest the register mean.
- The builder clusters the clock gates within 40 um instead of 84 um, to
  shorten the top-tree nets near the keep-out that routing slows down.

Commit ``026a5a6`` took the three changes out of the flow again, so that
the flow on main stays the one that built clean_3172969 until a full run
routes them.

Two trials ran the clock tree stage and global route at 3 threads from the
placement of clean_3172969: T1 with the first two changes, T2 with all
three. The reference is clean_3172969's own stages at 12 threads. Every
figure comes from one session per database that loads both corners as the
flow does, with placement parasitics after the clock tree and global-route
parasitics after global route. Detailed routing was not run.

::

   [INFO FLW-0942] Clock tree: gate balance pass 1, 187 gate means from -44.4 to +62.6 ps about the register mean at the slow corner.
   [INFO FLW-0944] Clock tree: clock gate g_dest\[7\].g_slice.u_dest.u_counter_gate.u_icg at +32.9 ps loses delay buffers delaybuf_54_core_clk.
   [INFO FLW-0943] Clock tree: clock gate u_admit.u_check_gate.u_icg at -26.1 ps gets 1 delay stages.
   [INFO FLW-0942] Clock tree: gate balance pass 4, 187 gate means from -20.6 to +50.8 ps about the register mean at the slow corner.
   [INFO FLW-0947] Clock tree: SRAM clock pins from 444.5 to 499.1 ps at the slow corner, register mean 461.3 ps.

(T1's log.)

.. list-table:: After the clock tree stage
   :header-rows: 1

   * - figure
     - reference
     - T1
     - T2
   * - insertion min / mean / max, SS
     - 401.8 / 450.0 / 512.4 ps
     - 437.4 / 462.4 / 512.4 ps
     - 417.5 / 446.3 / 494.3 ps
   * - skew SS / FF
     - 110.5 / 65.2 ps
     - 75.0 / 50.1 ps
     - 76.8 / 49.5 ps
   * - gate means about the register mean, SS
     - -45.4 to +61.6 ps
     - -22.1 to +49.3 ps
     - -21.9 to +44.7 ps
   * - SRAM clock pins, SS
     - 368.5 to 521.1 ps
     - 444.5 to 499.1 ps
     - 437.5 to 468.7 ps
   * - setup WNS after repair
     - -14.3 ps
     - +11.3 ps
     - +3.6 ps
   * - hold WNS after repair
     - +14.9 ps
     - +14.9 ps
     - +14.8 ps
   * - hold buffers
     - 4,378
     - 4,416
     - 4,357

.. list-table:: After global route
   :header-rows: 1

   * - figure
     - reference
     - T1
     - T2
   * - insertion min / mean / max, SS
     - 421.1 / 471.9 / 534.4 ps
     - 459.2 / 484.5 / 533.7 ps
     - 441.7 / 467.9 / 521.9 ps
   * - skew SS / FF
     - 113.3 / 66.9 ps
     - 74.5 / 47.4 ps
     - 80.2 / 54.7 ps
   * - SRAM clock pins, SS
     - 386.3 to 537.5 ps
     - 465.8 to 524.3 ps
     - 453.2 to 491.0 ps
   * - setup repair start
     - 625 endpoints, -79.7 ps
     - 724 endpoints, -114.4 ps
     - 653 endpoints, -66.5 ps
   * - setup WNS, flow's global route report
     - +10.24 ps
     - +4.78 ps
     - +15.35 ps
   * - hold WNS
     - +12.7 ps
     - +14.0 ps
     - +13.1 ps
   * - worst S5 slice check
     - +29.1 ps
     - +25.1 ps
     - +28.5 ps
   * - hold buffers
     - 4,585
     - 4,675
     - 4,550
   * - overflow, wire length
     - 0, 715,663 um
     - 0, 715,053 um
     - 0, 714,835 um

The skew gain holds through global route (113.3 to 80.2 ps at SS with all
three changes), and the SRAM clock pins now lie within 38 ps of each
other instead of 151 ps. Setup after global route is within the repair's
run-to-run spread of the reference, since the repair works to its 30 ps
margin in every run. No 3-thread run of the unchanged stages was made to
separate the two. The hold buffers do not change, as the analysis
expected.

What is left: the late gates without a chain of their own (the
``u_update`` credit and dequeue gates, the ``u_profile`` floor gates and
most slice counter gates) now set the latest sink and launch the worst S5
paths, and the routing tail by the keep-out, which appears only in detailed
routing, is not measured here. ``u_table.g_bank[4]`` has no leaf within
60 um and stays on its nearest leaf, 73 to 79 um away. The worst endpoint
at the start of each global-route repair is ``_130560_``, a flip-flop
without a source name behind ``u_admit.u_check_gate``, which the S5 query
of ``flow/stage_paths.tcl`` does not match.
