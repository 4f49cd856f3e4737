eco1_eacba87: ECO 1 on the routed release 1.0 layout
=====================================================

This run made the layout of ECO 1. ``make eco1`` of commit ``eacba87`` ran ECO 1
on the release 1.0 build of run release_da4e6e9 (kept in the work area,
made before the stage stamps, so its first ECO stage read the release 1.0
database by content), at the default 12 threads. The steps of ``make eco-signoff`` then ran as
separate commands side by side: the whole ``signoff run
signoff/mca_eco1.toml -j 9 --record``, and ``make eco-own-checks``,
``eco-views``, ``eco-view-checks`` and ``eco-picture`` at 2 or 3 threads. Synthesis, the cones and the patch
were kept from run eco1_709c0eb by their stamps, since none of their inputs
changed; the routing and final stages ran. Sign-off gave SIGNOFF FAIL on
two goals of the ECO's own, listed below, so no ``--release`` run was made
and release 1.1 is not made.

The change
----------

Release 1.1 changes one rule of the register block. A write that clears a
``DROP[i]`` counter or ``CORR_COUNT`` at the edge where the counter
increments now leaves that edge's increment in the counter, where release
1.0 cleared it to zero. ``eco/rtl.patch`` changes ``rtl/mca_regs.sv`` in a
copy, and ``eco/tb.patch`` changes the reference model and adds the bench
run ``test=counter_clear``, which puts one drop and one corrected lookup and
pool read exactly at the edge of a clear. Release 1.0's RTL and testbench
are not edited, so ``make final`` still builds release 1.0's layout.

How the stage works
-------------------

``make eco1`` applies the patches to a copy in ``build/eco1/src`` and runs
five stages, each stamped by the content of its inputs:

1. Synthesis of the patched RTL in the flow variant ``eco1``, with the
   flow's own settings.
2. ``eco/changed_registers.sh`` finds the modules whose source changed and
   proves each elaborated instance equal to its release 1.0 version, wire
   by wire, with Yosys (``equiv_make``, ``equiv_simple -seq 1``,
   ``equiv_induct``). The unproven wires that are registers are the
   changed registers. ``eco/cones.tcl`` walks back from each one's D pin in
   the new netlist to registers, SRAMs and ports, and leaves out the
   buffers that synthesis put in the cones.
3. ``eco/patch.tcl`` reads release 1.0's final database, takes the filler
   out, adds the cone cells with nets of their own, joins each leaf to the
   net of its buffer tree nearest the new cell, moves the changed
   registers' D pins to the cones and removes the gates that no longer
   drive anything. It adds one hold buffer before the head of scan chain 4.
   The new cells are placed at the mean of what they connect to and
   legalized with every start cell locked, and those whose output slew is
   over 200 ps on the global routes are sized up. Global routing runs
   incrementally on the nets whose pins changed, after their wires are
   taken off.
4. ``eco/route.tcl`` routes in detail with release 1.0's arguments. The
   router keeps every net that still has its wires in its first three
   passes and touches others only where its markers lie. Then the rows are
   filled again.
5. The flow's final stage writes the database, netlist, parasitics and GDS.

The patch
---------

The induction proof of ``mca_regs`` against release 1.0 left 34 wire bits
unproven, 18 of them registers; the other 16 are the bits of the
``drop_count`` read bus that repeat them::

   changed_registers: changed modules mca_regs
   changed_registers: u_regs: 34 unproven wire bits
   cones: 18 registers, 136 cells, 42 leaf nets, 119 buffers left out
   eco: 18 registers, 136 cells to add
   eco: 46 leaf buffers
   eco: 21 dead gates removed
   eco: hold buffer before g_dest\[15\].g_slice.u_dest.depth\[5\]$_SDFF_PN0_/SI
   eco: 183 cells added, 21 removed, 3 of the new ones sized up, 251 nets to route again

The cones hold 27 ``NAND2xp5``, 19 ``OR4x1``, 16 ``A2O1A1O1Ixp25``, 12
``INVxp67``, 11 ``AND3x1`` and 51 smaller groups of cells, for the address
decode of the clears, the 16-to-1 selection of the counters' bit 0 and the
two bits of ``CORR_COUNT``'s step. They lie between x = 142 and 174 um and y
= 5 and 20 um, beside ``u_regs``; the leaf buffers stand beside the
drivers of the 46 leaf nets. ``build/flow/reports/asap7/mca/eco1/eco_1_changes.txt``
lists every cell added, removed and sized up, and every net routed again.

Three runs before this one
--------------------------

The stage was run three times before. The first two were stopped during
detailed routing, because the global routes showed a fault of the patch,
and the routing of the third (run eco1_709c0eb) stopped on its own.

The first patch joined the copied cells to the release 1.0 nets as they
were. Synthesis had driven their loads through buffers, which the cones
leave out, so a few of the copied cells drove long nets. Two outputs read
296 and 310 ps of slew on the global routes at the slow corner, against the
kit's 320 ps limit. The patch now sizes up every new cell whose output slew
is over 200 ps; three were sized up::

   eco: eco1__103186_ from AOI21xp5_ASAP7_75t_R to AOI21x1_ASAP7_75t_R, output slew 221.1 to 143.7 ps
   eco: eco1__073311_ from INVxp67_ASAP7_75t_R to INVx2_ASAP7_75t_R, output slew 306.0 to 104.2 ps
   eco: eco1__125123_ from AOI211xp5_ASAP7_75t_R to AOI211x1_ASAP7_75t_R, output slew 294.5 to 154.3 ps

The second patch read back in a session of its own, with global-route
parasitics, missed setup by 15.6 ps at ``u_regs.corr_q[31]``, where
release 1.0's layout read no core path under +11.3 ps. The new cells
loaded the output of ``u_table.corr_event`` (fanout 7, 11.3 fF, 116 ps of
slew), and its hold buffer ``hold20278`` then took 172 ps on the way into
the carry chain of ``CORR_COUNT``. Each leaf net now reaches its new loads
through one ``BUFx2`` placed beside its driver (46 buffers), and the same
session then reads the worst setup (+11.3 ps) and hold (+14.9 ps) of
release 1.0 on the global routes, on the same endpoints.

In run eco1_709c0eb the router stopped in its third pass::

   [ERROR DRT-1231] Pin g_dest\[11\].g_slice.u_dest.credit\[10\]$_SDFF_PN0_/SE does not have access point

The pin belongs to a scan flip-flop at (127.6, 94.2) um that the patch
does not touch; a marker made the router route its scan enable net again,
and the pin had no access point in the router's incremental mode.
``eco/route_again.txt`` now lists that pin, and ``eco/route.tcl`` takes its
net's wires off before it routes, so that the router routes the net from
its guide in its first pass. The routing also retries on any other such
pin, at most three times; this run needed no retry.

Detailed routing
----------------

Detailed routing took 48 minutes at 12 threads and five passes, with a
peak of 29.3 GB, and ended without a marker. No antenna repair was needed::

   [INFO DRT-0199]   Number of violations = 2098.
   [INFO DRT-0199]   Number of violations = 1376.
   [INFO DRT-0199]   Number of violations = 1345.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.

In its first three passes the router keeps every net that has its wires
and routes the 252 nets without them (the 251 that the patch changed and
the scan enable net of ``eco/route_again.txt``). The markers of those
passes lie where the new wires meet old ones, and the later passes rip up
and route again the nets near them: sign-off counts 1,136 nets whose wires
differ from release 1.0.

Sign-off
--------

``signoff run signoff/mca_eco1.toml -j 9 --record`` (18 minutes)::

   PASS  frozen       7 of 7 items passed, 248 s
           note: placement: frozen.except allows 21 changes
   PASS  slack        39 of 39 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  rtl          7 of 7 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 990 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail nets_rerouted: 1136 (at most 251)
           fail hold_slack_func_FF_ns: 0.009288 (at least 0.01)
   SIGNOFF FAIL mca-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

The bench passed all 12 runs, ``test=counter_clear`` among them, and the
fault that undoes the RTL patch was caught by it. The frozen checks found
ports, pins, pin order, outline and clock tree unchanged and no start cell
moved; the 21 removed gates are the table's exceptions. The faults of the
own layout checks run only with ``--release`` and were not run.

The bounds of the change's size come from the patch: 183 cells added (136
cone cells, 46 leaf buffers and the hold buffer), 21 removed, and the 251
nets whose pins changed. The cells were met exactly. The router's extra
885 nets break the last bound, and the functional hold at FF is 0.7 ps
under release 1.0's 10 ps; both stand in ``signoff/pending``, and the ECO
is not signed off. The worst functional hold paths at FF are
``u_in.s0_info`` to ``u_table.s1_info_q`` (five at +9.3 to +10.1 ps),
which release 1.0 held at +10.0 to +10.2 ps; the capture clock pin
arrives 0.5 ps later and the data 0.2 ps earlier, from wires that the later
passes moved.

The own checks on the ECO's layout (``make eco-own-checks``) passed: the
cell audit of its five stages, the four-state reset simulation of the
patched RTL (60 passed), the scan shift simulation of the final netlist
(eight chains, 0 wrong samples, order as release 1.0's chain report), the
chain check, the clock gating check, the clock report at three corners and
on its bad input, and the floorplan check (1,677,646 shapes clear of the
keep-out, 459 pins). A first run of them passed the clock report's bad
input for the wrong reason, a missing database, since the ECO has no clock
tree stage; the check now takes release 1.0's tree database and requires
the late port register's line. The views of the ECO's layout passed every
view check, and each check failed on its damaged copy, the new open
``area`` line among them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release_da4e6e9)
     - ECO 1 (this run)
   * - setup slack, func SS / TT / FF
     - +21.9 / +137.4 / +153.4 ps
     - +21.9 / +137.5 / +153.5 ps
   * - hold slack, func SS / TT / FF
     - +28.3 / +18.7 / +10.0 ps
     - +27.5 / +17.9 / +9.3 ps
   * - hold slack, shift SS / TT / FF
     - +24.8 / +16.4 / +4.8 ps
     - +24.4 / +17.1 / +9.3 ps
   * - setup slack, shift SS
     - +4.38 ns
     - +4.38 ns
   * - placed cells
     - 77,986
     - 78,148
   * - cell area
     - 9,094.1 um2
     - 9,107.0 um2
   * - wire length
     - 592,102 um
     - 593,452 um
   * - vias
     - 881,673
     - 884,467
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - IR drop VDD
     - 1.95%
     - 1.95%
   * - power (estimate)
     - 93.8 mW
     - 93.8 mW
   * - core_clk skew SS, clock slew TT
     - 93.1 ps, 59.3 ps
     - 93.9 ps, 59.4 ps
   * - port skew (sign-off)
     - 46.6 ps
     - 46.6 ps
   * - cells added / removed / nets routed again
     - 
     - 183 / 21 / 1,136

The changed area
----------------

``runs/eco1_area.png`` shows the ECO's cells, highlighted, over the cells
and wires around them, made by ``make eco-picture``
(``eco/area_image.tcl``).

.. image:: eco1_area.png

What was not checked
--------------------

- No ``--release`` run was made, so the three faults of the own layout
  checks on the ECO's files, which run only with ``--release``, have not
  run on this layout.
- ``make signoff`` of a clean checkout, which builds release 1.0 with the
  stamped flow and then this ECO, has not been run. Release 1.0's layout
  here is that of run release_da4e6e9, made before the stamps.
- The slack of the ``scan_in[4]`` path itself was not reported; it is not
  among the five worst shift hold paths at FF, which end at +10.1 ps.
- The cones are copied whole from a synthesis of the patched RTL, so the
  address decode and the selection of bit 0 that release 1.0's logic
  already holds are built again (136 cells, where the rule itself needs a
  few gates on each of the 18 D pins).
- The DRC draws of further seeds on this layout are in the release notes,
  section DRC coverage.
