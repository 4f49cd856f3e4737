full_f6b8f17: clock gates upsized after the tree, stopped in global route
=========================================================================

The placed database of run full_8efff6b, with the clock tree and repair
redone by commit ``f6b8f17``, on 12 threads. After the tree, every
``ICGx1`` gate whose gated tree starts more than 15 um away became an
``ICGx4``. A trial of the tree builder's ``-obstruction_aware`` flag in the
same run was void: the builder reports the flag as obsolete, since it
already keeps buffers out of obstructions.

::

    [INFO FLW-0930] Clock tree: 70 clock gates upsized to ICGx4.
    [INFO FLW-0929] Clock tree: core_clk leads fab_clk by 19.6 ps at the slow corner and 17.9 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - full_25689e6
     - full_f6b8f17
   * - setup after the tree's repair
     - +20.2 ps
     - +26.1 ps
   * - hold after the tree's repair
     - +15.0 ps
     - -36.9 ps (one scan input)
   * - global route wire length
     - 813,376 um
     - 815,457 um
   * - worst slack at global route, before repair
     - -474 ps
     - -705 ps

The stronger gates made global-route timing worse, so their weak drive is
not what separates the tree builder's estimate from the global routes. The
run was stopped in global route's repair, and commit ``a47122d`` took the
upsizing out again.
