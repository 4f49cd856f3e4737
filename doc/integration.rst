mca integration notes
=====================

These notes are for the chip team that places ``mca`` once in each of the
sixteen ingress pipes. The ports and registers are specified in the interface
document. The figures of a run are those of release 1.1 (run
full_b9801b1) unless another run is named.

Pin order
---------

Pins are on M4 (west and east edges) and M5 (north and south edges). Within
each edge they are placed in the order below, buses from bit 0 upward, and
spread over the stretch of the edge that the SRAMs leave free. The pin
placement script of the flow implements exactly this order, and the
abstract check found the 459 signal pins of the final layout of run
full_b9801b1 in it, on these edges and layers.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - direction
     - order
   * - west
     - south to north
     - ``core_rst_n``, ``in_ready``, ``in_valid``, ``in_desc[0]`` to
       ``in_desc[31]``, ``core_clk``, ``in_desc[32]`` to ``in_desc[63]``
   * - east
     - south to north
     - ``pool_req_valid``, ``pool_req_idx[0:6]``, ``pool_req_ready``,
       ``pool_rsp_valid``, ``pool_rsp_err``, ``pool_rsp_group[0:10]``,
       ``pool_rsp_ptr[0:15]``, ``pool_rsp_bitmap[0:63]``, ``out_ready``,
       ``out_valid``, ``out_ptr[0:15]``, ``out_desc[0:63]``,
       ``out_bitmap[0:63]``
   * - north
     - west to east
     - ``crd_valid``, ``crd_dest[0:5]``, ``crd_amount[0:8]``, ``crd_ready``,
       ``deq_valid``, ``deq_dest[0:5]``, ``deq_amount[0:8]``, ``deq_ready``
   * - south
     - west to east
     - ``fab_clk``, ``fab_rst_n``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hsel``, ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
       ``ahb_hready``, ``ahb_haddr[0:15]``, ``ahb_hwdata[0:31]``,
       ``ahb_hrdata[0:31]``, ``scan_en``, ``scan_in[0:7]``,
       ``scan_out[0:7]``

Every input is timed against a ``BUFx2`` driver and every output into a 5
fF load. The port budgets are those of the specification: the descriptor
input 0.40 ns, the dequeue and pool request 0.45 ns, the credit return 0.55
ns, the descriptor output, pool response, ``out_ready`` and the north readies
0.45 ns, ``in_ready`` 0.40 ns, and the AHB ports 0.8 ns of the fabric cycle.
These are the delays outside the block, counted from the mean clock arrival
at the block's port registers.

Resets
------

``core_rst_n`` resets the whole core clock domain of the block. The link
partners on ``core_clk`` (the descriptor source and sink, the credit source,
the VOQ and the replication engine) must be reset with it, because the block
restarts credit and depth at zero and frees every pool entry. The credit
source and the VOQ must send nothing while ``crd_ready`` or ``deq_ready`` is
low. Either may leave its own reset earlier than the block; an update sent
before the ready rises would be lost for good.

``fab_rst_n`` resets only the AHB-Lite slave. It can be applied at any time,
with traffic running.

Both resets assert asynchronously and are released inside the block through
its own synchronizers. The raw ``fab_rst_n`` pin also holds
``ahb_hreadyout`` high while it is low, as AHB-Lite requires.

After reset every admission profile is zero, so every packet is dropped
until software writes the profiles. Software must write every group of the
table that traffic uses, because the table is not cleared by any reset.

Replication engine and pool
---------------------------

The replication engine reads a pruned packet's entry on the pool link after
it has received the descriptor that names it, and each read frees the entry.
Responses come in request order, at least 3 cycles after the request, with
no back-pressure. The pool has 128 entries and a single port, and a pruned
packet's write has priority over reads. The block therefore sustains one
descriptor per cycle only while at most half of the packets are pruned and
the engine reads each entry soon after its descriptor leaves. Beyond that
the pool fills and ``in_ready`` falls; no packet is dropped for lack of an
entry.

Clocks
------

``core_clk`` is 1.0 GHz and ``fab_clk`` 500 MHz, asynchronous to each other.
In scan shift mode both clock ports carry the 100 MHz scan clock and
``scan_en`` is 1. In functional mode ``scan_en`` must be tied to 0.

The block's clock trees are built and balanced inside it. The table gives
the insertion delay from each clock pin to the clock pins of the block's
flip-flops and latches, and the skew between them, as ``make clock-report``
measured them on the final layout with its extracted parasitics. The
chip's tree should balance the block's clock pins against other sinks by
the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion min, ps
     - insertion mean, ps
     - insertion max, ps
     - skew, ps
     - SRAM clock pins, ps
   * - ``core_clk``
     - slow
     - 6,699
     - 404.2
     - 444.6
     - 521.8
     - 117.6
     - 440.1 to 478.3
   * - ``core_clk``
     - typical
     - 6,699
     - 302.7
     - 333.5
     - 402.8
     - 100.1
     - 329.0 to 371.3
   * - ``core_clk``
     - fast
     - 6,699
     - 244.7
     - 270.0
     - 335.1
     - 90.4
     - 265.6 to 309.0
   * - ``fab_clk``
     - slow
     - 115
     - 435.7
     - 447.4
     - 451.5
     - 15.8
     -
   * - ``fab_clk``
     - typical
     - 115
     - 324.2
     - 331.2
     - 334.0
     - 9.7
     -
   * - ``fab_clk``
     - fast
     - 115
     - 261.5
     - 265.8
     - 267.9
     - 6.4
     -

The registers on port paths (360 on ``core_clk``, 85 on ``fab_clk``) are
clocked within 40.4 ps of their clock's mean at the slow corner, 28.1 ps at
the typical and 21.4 ps at the fast corner. The port budgets above are
counted from that mean (figures of the final layout of run full_b9801b1,
release 1.1).

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, with a VDD and a VSS
strap in every 21.6 um. The block expects the chip's bump array over it at a
43.2 um pitch for each rail, VDD and VSS staggered by half a pitch in both
directions, with each bump's 16 um pad landing on an M9 strap of its own net.
The first VDD bump sits on the block's first VDD strap, 10.8 um above the
block's south edge. The block's own static IR drop is held to 3% of the
supply when it is fed at those sites only, along the strap under each pad.
The chip's drop from the bumps to the block comes on top of this share.

The feed points that sign-off uses are generated from the floorplan's power
grid by ``make bumps``.

Keep-out
--------

A 20 x 20 um area, centered 40% in from the west edge and 60% up from the
south edge of the block's outline (222.048 x 159.84 um), holds no cells and
no wiring on M1 to M7. It is reserved for the chip's process and thermal
monitor. The block's M8 and M9 power mesh crosses it.

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
   * - required, centered at (88.819, 95.904)
     - 78.819 to 98.819
     - 85.904 to 105.904
   * - blocked in the layout, widened to whole sites and rows
     - 78.786 to 98.820
     - 85.860 to 106.110

Coordinates are from the block's lower-left corner.

Constraints for chip timing
---------------------------

Three constraint files are handed over: ``constraints/mca_func.sdc`` and
``constraints/mca_shift.sdc``, the sources that the flow and sign-off read,
and ``build/views/mca_func.sdc`` and ``build/views/mca_shift.sdc``, which
``make views`` writes from them on the final layout with every port delay
resolved to a number. The sources call the mean clock arrival at the port
registers from the sign-off tool's SDC procedures; the written files do not
need them.

Each exception is written in the source with its reason:

- ``scan_en`` is held at 0 by case analysis in the functional mode and at 1
  in shift mode, where the resets are also held inactive.
- In the functional mode, paths from ``scan_in`` are false, since they end
  only at scan inputs that ``scan_en`` at 0 deselects.
- Between ``core_clk`` and ``fab_clk`` each direction is bounded by a
  maximum delay of 1 ns with ``-ignore_clock_latency``, and hold is false.
  The bridge's four-phase handshake holds the data, so the crossing needs a
  bound on skew, not a setup check. The two clocks must stay asynchronous
  to each other at the chip level.
- ``core_rst_n`` and ``fab_rst_n`` are bounded by a maximum delay of 1 ns
  from the pin, and hold from them is false, since the second stage of
  each reset synchronizer covers removal.

For flat timing of the chip through the block, read the final netlist and
its SPEF for each instance of ``mca`` (``read_spef -path`` with the
instance name), define the chip's clocks at the chip's own sources, and
drop the block's port delays and port drivers, which only stand in for the
chip's logic. Keep the exceptions above, written against the instance's
pins and clock pins. The block's own timing keeps +9.3 ps of hold slack at
the fast corner, +30.8 ps at the slow and +19.7 ps at the typical corner,
the same in the functional and the shift mode, and +21.9 ps of setup slack
at the slow corner (run full_b9801b1, release 1.1). The thinnest hold path
runs from the S0 register ``u_in.s0_group[1]`` into the table's S1 stage.
Flat
timing sees the chip's clock arrival at the block's clock pins and the
chip's wires at its pins, so port paths move by the difference, and hold
inside the block can read a few ps worse than in the block alone. No flat
timing of a chip with this block has been run here.

Views
-----

``make views`` writes the views of the layout to ``build/views``, and
``make view-checks`` checks them against it. The views are build output and
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - file
     - made by
     - chip team uses it for
     - checked
   * - ``mca.gds``
     - final stage (``6_final.gds``), copied by ``make views``, no corner
     - layout merge of the chip
     - Sign-off reads it as ``6_final.gds``, and there is no view check. The
       SRAM cells are empty abstracts.
   * - ``mca.lef``
     - ``make views`` in the typical session (``write_abstract_lef``), no
       corner
     - floorplan, placement and routing of the chip
     - ``scripts/check_abstract.py`` compares every pin with ``6_final.def``
       in direction, layer and shape, checks that the signal pins follow the
       edges, layers and order given in Pin order above, and compares the
       size with the die. The obstructions are not checked, because they
       cover the whole block on M1 to M9.
   * - ``mca.v``
     - final stage (``6_final.v``), copied by ``make views``, no corner
     - chip netlist for simulation, equivalence and timing
     - ``scripts/check_netlist.tcl`` requires the same instances with the
       same masters as ``6_final.odb`` without its fillers, decaps and taps,
       and every master on the approved cell list. The function is not
       checked.
   * - ``mca.spef``
     - ``make views`` in the typical session (``extract_parasitics``), at the
       platform's one extraction corner
     - flat timing of the chip through the block
     - No view check. The timing model check reads ``6_final.spef``, which
       differs from it only in its date line.
   * - ``mca_slow.lib``, ``mca_typical.lib``, ``mca_fast.lib``
     - ``make views``, one session for each corner (``write_timing_model``)
     - chip timing with the block as one cell
     - ``scripts/check_timing_model.tcl`` runs each corner in a session of
       its own. It parses the model strictly, so that a missing semicolon,
       an unbalanced brace or an unparsed statement fails it. It checks
       that every port has its arcs, and that the setup
       of ``in_desc`` and ``pool_req_valid`` and the clock to output of
       ``out_valid`` and ``ahb_hreadyout`` are within 3% (at least 5 ps) of
       the block's own timing on the final layout. The values of the other
       ports, of the hold arcs and of the combinational arcs are not checked.
   * - ``mca_func.sdc``, ``mca_shift.sdc``
     - ``make views`` in the typical session, one for each mode
     - block budgets in the chip constraints
     - No view check.

Each timing model is written in an OpenROAD session that has only its own
corner loaded. With several corners loaded, the fast model would take the
slow clock-to-output delays and hide hold misses at the chip level. The
models are written without the port drivers of the block's constraints,
which would otherwise be counted into every arc, and without its derates.

The block's own clock latency is inside each model's arcs, so your clock
tree treats the clock pin as one sink. A setup arc is the data delay from
the pin less the capturing register's clock latency, plus its setup time.
Into 5 fF, ``out_valid`` falls 753.0 ps after the clock pin at the slow
corner and 440.3 ps after it at the fast corner, the later of its two
edges (views of run full_b9801b1, release 1.1). The clock-to-output arcs
of ``out_valid`` and ``ahb_hreadyout`` are 4.4 to 12.9 ps later than the
block's own timing into 5 fF. The models and the functional
constraints are written with ``scan_en`` tied to 0, so the scan ports have
no arcs in them, and shift mode is handed over as constraints alone. Each of
them has a single table, taken from the latest path, which serves both the
setup and the hold checks of the chip.
