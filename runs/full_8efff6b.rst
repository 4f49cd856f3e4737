full_8efff6b: the fixes for run full_aac10d4, stopped in global route
=====================================================================

The full-size design of commit ``8efff6b``, with the slew and load margins
of commit ``2ee1ba1`` in effect from the placement's repair on. It was built
from synthesis on 12 threads and changes, against run full_aac10d4:

- the power grid, with M7 straps every 5.4 um and 2.0 um M8 straps every
  10.8 um;
- the dequeue error bits of the register block, now on the free clock;
- buffers on the 16 scan ports, placed by the scan stitch;
- a 30 ps setup margin, and slew and load margins of 15% and 10%;
- after the clock tree, every leaf buffer more than 10 um from the centroid
  of its sinks moved there, the ``fab_clk`` root delayed to the
  ``core_clk`` tree's mean arrival, and the hold checks between the two
  functional clocks kept in the flow.

Before the run, the new grid was rebuilt on the routed database of
full_aac10d4 and fed at the same bump sites, with the sign-off IR script's
resistances:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - full_aac10d4 (M7 and M8 at 21.6 um)
     - 3.90%
     - 4.30%
   * - M7 at 5.4 um, M8 at 21.6 um
     - 2.60%
     - 2.26%
   * - M7 at 5.4 um, 2.0 um M8 at 10.8 um
     - 1.79%
     - 1.45%

With every layer's resistance set near zero in turn, M6 and then M8 were
found to carry most of the drop between the bumps and the pool macros.

The clock tree step moved 87 leaf buffers and added 14 ``BUFx12`` stages
at the ``fab_clk`` root, 22.2 ps each at the slow corner:

::

    [INFO FLW-0926] Clock tree: 87 leaf buffers moved to their sinks.
    [INFO FLW-0929] Clock tree: core_clk leads fab_clk by 16.2 ps at the slow corner and 11.5 ps at the fast corner.

Global routing then read a worst slack of -427 ps before repair (run
full_aac10d4: -196 ps), and repair had reached -128 ps when the run was
stopped. The worst path at global route, read in a separate session on the
tree's database, started at a slice counter whose clock came through a
``g_dest[33]`` counter clock gate with a 413 ps output slew:

::

    1   26.1  413.5  176.0  760.3 ^ g_dest[33].g_slice.u_dest.u_counter_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    -521.7   slack (VIOLATED)

The leaf moves were taken for the cause, and the run was restarted from
the clock tree with moves only where a leaf's way to its sinks crosses a
macro or the keep-out (run full_25689e6). The same session on that run's
tree, and on it with the old grid put back, read -544 ps on the same
path, so neither the leaf moves nor the grid caused it. The gated trees'
first buffers sit among the gated flip-flops, up to 69 um from their
``ICGx1`` gates.
