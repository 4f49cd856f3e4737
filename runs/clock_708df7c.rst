clock_708df7c: where the core_clk skew comes from, and what it costs
====================================================================

The final layout of run clean_708df7c has 175.6 ps of ``core_clk`` skew at
SS (insertion 344.2 to 519.8 ps, 404.6 ps mean, with SPEF), and setup is
+5.4 ps at SS on the S5 slice check. The databases of that run (placement,
clock tree, global route, final) were read in OpenSTA sessions of one
corner each, loaded as ``flow/clock_report.tcl`` loads them: latency at
every flip-flop clock pin, grouped by the clock gate in front of it, the
stages and wires of each clock path, the 50 worst setup paths with their
launch and capture latencies, and the instances that each stage added.
Nothing here changed the flow.

How the tree is built
---------------------

The tree builder sees the 187 clock gates as macro sinks and the 175
ungated flip-flops as a register tree, and balances the two with its own
delay estimate:

::

   [INFO CTS-0011]  Clock net "core_clk_pin_tree" for macros has 187 sinks.
   [INFO CTS-0011]  Clock net "core_clk_pin_tree_regs" for registers has 175 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 65 delay buffers

Each gate then drives a subtree of two or three levels of its own. The path
to a flip-flop is the 4-level tree over the gates, 0 to 4 balancing delay
buffers, the gate and its subtree.

Where the skew is
-----------------

The spread is between clock gates, not within them. Within one gate the
flip-flops' latencies differ by 1.5 ps (mean standard deviation), while
the gates' means spread with a standard deviation of 26.4 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - clock tree stage (placement parasitics)
     - final layout (SPEF)
   * - insertion min / mean / max
     - 359.8 / 415.5 / 476.0 ps
     - 344.2 / 404.6 / 519.8 ps
   * - skew
     - 116.2 ps
     - 175.6 ps
   * - gate means about the register mean
     - -55 to +58 ps
     - -60 to +94 ps
   * - SRAM clock pins
     - 332.7 to 480.6 ps
     - 320.1 to 466.6 ps

The early head (344 to 354 ps) is the gates at the east edge, the pool's
raw and free gates, one drop counter's gate and the output queue entries,
8 or 9 stages from the root with 44 to 53 ps of wire. The builder padded
them too little, and they are 36 to 55 ps early already at the clock tree
stage. The late tail (460 to 520 ps, 126 flip-flops) is the slice counter
gates of ``g_dest[32]`` to ``g_dest[35]``, the credit gate of
``u_update.g_group[10]`` and the bank-6 row gate. They were within 0 to
+22 ps of the mean at the clock tree stage and moved +50 to +72 ps in
routing, all behind one branch of the gate tree that crosses the keep-out.
Its two long nets (46.7 um with a fanout of 5, and 64.6 um from a slice
gate's subtree root to flip-flops spread 58 to 87 um wide) have 3.6 and
4.6 times the wire delay that the M5 estimate gave them.

The SRAM clock pins spread 146 ps because each SRAM is hung on the nearest
leaf of its tree, which may lie ahead of a gate (``u_pool.u_word_a``,
bank 0, 68 to 85 ps early) or behind the register tree's chain of eight
delay buffers (``u_pool.u_word_b``, 62 ps late).

What it costs
-------------

The skew hurts setup. Of the 50 worst register-to-register setup paths at
SS on the final layout, 49 are captured earlier than they are launched.
The three worst S5 slice checks launch from the late tail into
``u_admit.u_check_gate``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - launching gate
     - slack
     - launch latency
     - capture latency
   * - ``g_dest[40]...ok1``
     - ``u_update.g_group[10].u_crd_gate``
     - +5.4 ps
     - 467.2 ps
     - 402.2 ps
   * - ``g_dest[4]...ok1``
     - ``g_dest[4]...u_counter_gate``
     - +11.8 ps
     - 483.0 ps
     - 398.9 ps
   * - ``g_dest[33]...ok1``
     - ``g_dest[33]...u_counter_gate``
     - +20.0 ps
     - 519.8 ps
     - 402.4 ps

(Latencies are the mean of early and late arrival.) With its launching gate
at the mean, the worst S5 path would have had about +70 ps. The same late
counter gates help the charge paths of S6 into the slice counters (+24.7
to +44 ps, capture on average 51.8 ps later than launch), so balancing them
moves slack from S6 to S5, which the loop can afford.

The hold buffers are not caused by the spread. Of the 6,249 cells that
the clock tree stage added, 1,270 are clock buffers (67 of them the
builder's delay buffers), 557 are the builder's dummy loads, 173 come
from setup repair, and 4,249 are hold buffers (``HB4xp67``); global route
adds 345 more. (The log's ``Inserted 48 hold buffers`` counts only the
repair's last round.) 3,450 of the 4,711 pins behind them are scan inputs
(``SI``), where the capture and launch latencies differ by 0.7 ps (median,
FF). A Q-to-SI hop has almost no data delay, against the hold time, the
8 ps uncertainty and the flow's 15 ps hold margin with ``scan_en`` free,
and one ``HB4xp67`` adds 34 to 51 ps. A better balanced tree does not
remove them.

Trials at the clock tree stage
------------------------------

Three changes were tried on the clock tree stage alone, from the
placement of clean_708df7c at 2 threads:

- ``-balance_levels``: the tool reports ``[WARNING CTS-0132]
  -balance_levels is obsolete.`` and builds the same tree.
- ``CTS_CLUSTER_SIZE=12 CTS_CLUSTER_DIAMETER=20``: the same tree. No
  register net of this design is clustered (``Leaf buffers 0`` on 194 of
  195 nets); only the gate tree is, by the macro clustering settings.
- Moving late gates up the tree and padding early ones, after the tree:
  the padding took the early gates from -53.7 to -23.7 ps in three
  passes, but the late gates moved onto one shared net got later with
  every pass (+59.8, +69.4, +76.8 ps), and setup repair started from
  -381 ps and was stopped at -183.7 ps. Rejected.

Replayed on the clock tree stage's database without repair, padding the
early gates alone took the skew at SS from 116.2 to 78.5 ps (insertion
397.6 / 425.5 / 476.1 ps). Hanging each SRAM on the leaf within 60 um that
puts its pin nearest the register mean gave predicted SRAM clock pins of
404.1 to 417.1 ps.
