trials_708df7c: the placement length of the flow traced to the netlist
=====================================================================

The flow of commit ``708df7c`` placed the design at 516,224.5 um of
half-perimeter length, and the README had called that 3% longer than the
500,950 um of run full_aac10d4. Four placements, each at 2 threads in a
build folder of its own, went through synthesis, floorplan and placement
only. Trials 3 and 4 read the synthesized netlist of the other commit and
built the floorplan with their own scripts and constraints.

The two figures came from different lines of the detailed placement log.
500,950 um is its ``legalized HPWL`` line, before the improvement passes,
and 516,224.5 um is its ``HPWL after`` line at the end of the stage.
Trial 1 rebuilt full_aac10d4's placement figure for figure at 2 threads:

::

   original HPWL          489717.1 u
   legalized HPWL         500949.8 u
   [INFO DPL-0022] HPWL after           488789.9 u
   placement  cells   70846  (57319 without buffers, inverters and ties), area   8101.0 um2, SLVT 17.6%
   slow setup core_clk  WNS    -53.8 ps  TNS    -1289.2 ps

On the same line, the flow of ``708df7c`` is 5.4% longer (528,198.5 um
legalized) and 5.6% longer at the end.

.. list-table::
   :header-rows: 1

   * - placement
     - netlist
     - flow, floorplan and constraints
     - threads
     - legalized HPWL, um
     - HPWL after, um
     - placed setup WNS, SS
   * - clean_708df7c
     - ``708df7c``
     - ``708df7c``
     - 12
     - 528,198.5
     - 516,224.5
     - -91.7 ps
   * - trial 1
     - ``aac10d4``
     - ``aac10d4``
     - 2
     - 500,949.8
     - 488,789.9
     - -53.8 ps
   * - trial 2
     - ``708df7c``
     - ``708df7c``
     - 2
     - stopped at iteration 590 of global placement, log equal to clean_708df7c's up to there
     -
     -
   * - trial 3
     - ``aac10d4``
     - ``708df7c``
     - 2
     - 501,587.9
     - 489,476.5
     - -77.3 ps
   * - trial 4
     - ``708df7c``
     - ``aac10d4``
     - 2
     - 532,047.4
     - 519,894.3
     - -63.0 ps
   * - clean_3172969
     - ``3172969`` (no ``NAND5xp2``)
     - ``3172969``
     - 12
     - 495,892.6
     - 484,492.3
     - -82.5 ps

The old netlist places within 0.14% of its old length with today's flow
(trial 3), and today's netlist places within 0.7% of today's length with
the old flow (trial 4). The length therefore comes with the netlist, not
with the floorplan, the power grid, the repair margins, the scan port
buffers or any placement setting. The only RTL change between the two
commits is ``8efff6b``, which puts the 64 sticky dequeue error bits on the
free clock. From it the same synthesis settings map 1,761 more cells
(68,255 against 70,016; 1,556 more logic cells without buffers, inverters
and ties, +2.7%), in the logic feeding the 64 destination slices. Why ABC
maps the slices larger was not traced. In global placement the two
netlists start within 0.5% of each other, the gap opens at the first
timing-driven repair and grows in the routability passes, where today's
netlist reads more congestion (1.287 against 1.241 at best).

The records of full_25689e6 and trials_8c7a2c6 give the legalized line,
and those of clean_3c2c8c3, clean_92fd79d, clean_708df7c and
trials_e7ad30d the final one. The logs of full_8c7a2c6 (531,372 um) are
gone, but trial 4, with the same netlist, reads 532,047.4 um legalized, so
that figure is most likely a legalized one, and the step to 516,224 um that
trials_e7ad30d credits to the pool channel compares the two lines.

The netlist of commit ``3172969``, which leaves ``NAND5xp2`` out,
placed 6.1% shorter than that of ``708df7c`` at 12 threads (run
clean_3172969), 0.9% shorter than trial 1 on the final line. Placement
length moves by several percent with small netlist changes on this
design, so no flow setting was changed for it.

Placement did not depend on the thread count here: trial 1 at 2 threads
matched the figures of full_8954610 (its records give 8 and 12 threads),
and trial 2 matched clean_708df7c's 12-thread log line for line through
iteration 590.
