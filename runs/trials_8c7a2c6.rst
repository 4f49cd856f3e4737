trials_8c7a2c6: M7 strap pitch, gated-tree buffers and a threshold-voltage ECO
==============================================================================

Three sets of trials decided the flow of commits ``36925d2`` and
``8c7a2c6``. None of them is a full run. The run that followed them from
synthesis is full_8c7a2c6.

M7 strap pitch and repair margins at placement
----------------------------------------------

Run full_8efff6b placed the design 8% longer in half-perimeter than run
full_aac10d4. Its grid had M7 straps every 5.4 um, and the flow had gained
slew, load and setup margins. Placements of the same synthesized netlist,
each with the rest of commit ``3520e9c``, separate the two:

.. list-table::
   :header-rows: 1

   * - placement
     - threads
     - margins at placement
     - buffers added after placement
     - legalized half-perimeter length
   * - run full_8954610 (full_aac10d4's placement), M7 every 21.6 um, old M8
     - 12
     - none
     - not read
     - 500,950 um
   * - M7 every 21.6 um (full_3520e9c_m7)
     - 8
     - 30 ps setup, 15% slew, 10% load
     - 802
     - 525,744 um
   * - M7 every 21.6 um
     - 6
     - none
     - 656
     - 531,906 um
   * - M7 every 10.8 um
     - 6
     - none
     - 658
     - 530,935 um
   * - M7 every 10.8 um (full_8c7a2c6, commit ``36925d2``)
     - 8
     - 30 ps setup, 15% slew, 10% load
     - 798
     - 531,372 um
   * - M7 every 5.4 um (full_8efff6b)
     - 8
     - 30 ps setup, 15% slew, 10% load
     - not read
     - 540,802 um

The margins don't spread the placement, and M7 every 10.8 um places as
short as every 21.6 um. The remaining 6% against full_aac10d4 comes with
the netlist of commit ``8efff6b`` and was not traced further. In the first
two trials the don't-use list reached the flow as several lines and was cut
to its first, so synthesis mapped SLVT flip-flops and the scan swap stopped
(FLW-0902). Those trials were run again with the list on one line, and only
those are in the table.

Rebuilt on the final layout of run full_aac10d4 with the same feed points
and power (OpenROAD ``analyze_power_grid``, as in run full_8efff6b), the
grid with M7 every 10.8 um and M8 straps of 2.0 um every 10.8 um dropped
14.0 mV (2.00%) on VDD and 12.8 mV (1.83%) on VSS. Commit ``36925d2``
takes that grid.

First buffer of each gated tree
-------------------------------

On the clock-tree database of run full_25689e6, 117 of the 191 ``ICGx1``
gates drive a single buffer more than 10 um away, 2,845 um in all. Moving
each such buffer next to its gate before global route gave:

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - buffers left in place
     - buffers next to their gates
   * - worst setup slack
     - -436.8 ps
     - -957.5 ps
   * - setup TNS
     - -59.9 ns
     - -57.9 ns

The gate's own output then sees 0.9 fF instead of 7.6 fF, but the moved
branches no longer arrive where the tree builder balanced them (44 ps
earlier on the worst path's capture side), and the worst path became a
skew of 260 ps between a launch through CTS delay buffers at the
keep-out's edges and a capture through a moved branch. The move was not taken into the flow. The repair figures of these
two trials are not comparable with the flow's, because the don't-use list
was cut as above.

The delay buffers at the keep-out's edge are the other half of the
problem. ``delaynet_83_core_clk`` runs from (90.6, 105.8) on the keep-out's
north edge to (101.7, 88.3) on its east edge, and its global route goes
south to y = 45.6 um and back, mostly on M4 and M5.

Threshold-voltage ECO
---------------------

The ECO of commit ``f97e995`` failed in detailed routing. Two other ways to
route only the changed nets failed before routing. With the stored guides
loaded by ``global_route -start_incremental`` and no full global route,
the resizer's rebuffering stopped:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_082806_/Y' and net '_026030_' at grid (49875, 95475): found route to 1 pins, expected 4

Swapping threshold voltages alone needs no new routing, because the three
flavors of a cell share its layout. Without a started global router,
``swapMaster`` crashed in ``grt::GRouteDbCbk::instItermsDirty``. With the
router started on the stored guides and placement estimates under the
extracted parasitics, ``repair_timing -sequence vt_swap`` on the routed
database of run full_aac10d4 gave:

::

    eco: before repair
    worst slack max -65.09
    worst slack min -352.06
    [INFO RSZ-0051] Resized 793 instances: 0 up, 0 up match, 0 down, 793 VT
    [INFO FLW-0934] ECO: 793 threshold-voltage swaps, 0 swaps to other cells undone.
    eco: after repair
    worst slack max -4.36
    worst slack min -352.06

The remaining endpoint is the enable of the dequeue-error gate, which the
RTL no longer has. The hold figure is that of the crossings that shift
mode times, which the ECO does not touch.

The script's own check, that every change is a threshold swap in place, was
seen to fail on its first run. The resizer's threshold swap also turned
five ``HB4xp67`` hold cells into ``BUFx4``:

::

    [ERROR FLW-0935] ECO: changes other than threshold swaps: {hold27278 HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL} ...

The delay cells are now kept out of the repair, and any swap to another
cell is undone before the check. Commit ``8c7a2c6`` makes this ECO a stage
of ``make final``.

Two faults of these trials showed only on run full_8c7a2c6, where the
ECO's database went through sign-off: the ``run`` target loads no
don't-use list, so the swaps could take flip-flops to SLVT, and the
resizer had taken the wires off the nets of every swapped cell. The
-4.36 ps above therefore rests on swaps that include cells off the
approved list. Commit ``180651c`` mends both (see ``full_8c7a2c6.rst``).
