full_25689e6: the fixes for run full_aac10d4, clock tree again, stopped in global route
======================================================================================

The placed database of run full_8efff6b, with the clock tree and repair
redone by commit ``25689e6``: a leaf buffer is moved to its sinks only where
its way there crosses a macro or the keep-out. The run used 12 threads.

::

    [INFO FLW-0926] Clock tree: 8 leaf buffers moved past a macro or the keep-out to their sinks.
    [INFO FLW-0929] Clock tree: core_clk leads fab_clk by 15.2 ps at the slow corner and 11.0 ps at the fast corner.

Placement and the clock tree
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full_aac10d4
     - full_25689e6
   * - placed cells
     - 70,846 (run full_8954610)
     - 72,649
   * - utilization at placement
     - 52.0%
     - 52.6%
   * - SLVT share, synthesis and placement
     - 25.0%, not read
     - 27.1%, 19.5%
   * - S5 and S6 worst slack at placement
     - -33.5 ps, +34.0 ps (run full_8954610)
     - -38.0 ps, +56.1 ps
   * - setup and hold after the tree's repair
     - -29.6 ps, -3.3 ps
     - +20.2 ps, +15.0 ps
   * - global route wire length
     - 738,337 um
     - 813,376 um
   * - worst slack at global route, before repair
     - -196 ps
     - -474 ps
   * - worst slack at global route, after repair
     - -35.8 ps
     - -152 ps

The fabric tree now arrives within 15 ps of the core tree, against 300 ps
before. The placed design passed the CI checks: the floorplan check (52.6%
utilization), the scan chain check (8 chains of 849 to 850 flip-flops) and
``signoff run --early``.

Global routing
--------------

Global routing read far worse timing than the tree's repair had left, and
its repair stopped at -152 ps on 178 endpoints. The worst paths start at
flip-flops behind clock gates whose first tree buffer is far away. The
tree builder puts the first buffer of a gated tree among the gated
flip-flops, and 50 of the 191 ``ICGx1`` gates drive it over 20 to 69 um.
On global routes those nets are slower than the tree builder estimated
(it estimates clock wires on M5), and some of them run round the keep-out:

::

     1   34.8  558.1  214.3  750.1 ^ g_dest[33].g_slice.u_dest.u_counter_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     4   17.9   50.9  179.5  929.6 ^ clkbuf_0_g_dest[33].g_slice.u_dest.counter_clk/Y (BUFx12_ASAP7_75t_L)
    -543.6   slack (VIOLATED)

The same session with the grid of run full_aac10d4 put back on this
database read the same path at -543.6 ps, so the grid is not the cause.
The run's hold repair at global route then faced 1,323 endpoints, down to
-176 ps on scan paths, and had not finished when the session's time ran
out. The run was stopped before detailed routing.

Next
----

- Upsizing the far clock gates after the tree made global-route timing
  worse (run full_f6b8f17), so the gates' drive is not the cause. Compare
  the clock nets' global routes with the tree builder's estimate net by
  net, and the clock layers and wire model that it uses.
- Find why this placement is more spread than that of run full_aac10d4.
  At global route, the signal nets' half-perimeter length is 544 mm against
  502 mm (+8%), while the global routes' ratio to it is the same (1.90),
  so the nets are longer, not detoured. The clock nets' ratio rose from
  1.88 to 2.00, with the worst at 10.7 (a ``g_dest[45]`` counter clock net)
  and 9.5 (``delaynet_82_core_clk``). The new grid's M7 straps cut M7's
  routing resource by 16%, which the routability-driven placement reads.
  Putting the old grid back on the placed database did not help, because
  the placement was already made. A placement of the same netlist with M7
  straps every 21.6 um (run full_3520e9c_m7, floorplan and placement only,
  the rest of commit ``3520e9c``) gave:

  .. list-table::
     :header-rows: 1

     * - placement
       - global placement iterations
       - legalized half-perimeter length
     * - run full_8954610 (full_aac10d4's placement)
       - 1,077
       - 500,950 um
     * - M7 straps every 21.6 um, this flow
       - 973
       - 525,744 um
     * - M7 straps every 5.4 um, this flow (full_8efff6b)
       - 2,319
       - 540,802 um

  So the dense M7 straps account for about 3 of the 8 points, and the
  flow's other changes for the rest. With M7 straps every 21.6 um and the
  new M8 straps, the grid rebuilt on full_aac10d4's layout dropped 2.99%
  (VDD) and 3.41% (VSS), so M7 needs its density where the drop is, over
  the east pool macros, rather than everywhere.
- Upsizing the clock gates whose output slew is over 150 ps to ``ICGx4``
  was tried in the ECO stage, on the routed database of run full_aac10d4.
  With ``swapMaster`` and with ``replace_cell`` alike, the repair that
  followed stopped with EST-0104 (inconsistent parasitics state), so the
  step was taken out again. It belongs before the tree's repair.
