mca plan
========

``mca`` is the multicast admission stage of one ingress pipe of a 9.6 Tb/s
VOQ fabric switch. For each multicast descriptor it looks up the replication
group, checks every destination of the group against that destination's
fabric credit and multicast queue depth, prunes the destinations that are
overloaded, charges the rest and forwards the descriptor with the admitted
bitmap. A packet that keeps too few destinations is dropped. A pruned packet
keeps its reduced bitmap in a pool entry, which the replication engine reads
back. The chip places one ``mca`` per pipe, sixteen in all.

The block is one flat level, written in SystemVerilog and implemented with
OpenROAD-flow-scripts on ASAP7 at the SS corner (0.63 V, 100 C). What is
seen at the ports and registers is given in the interface document. This
document gives how the block is built and why its sizes are what they are.

Throughput and latency
----------------------

A 600 Gb/s pipe at minimum packet size carries 893 Mpps. With the 12% margin
of the requirements that is 1000 Mpps, so the core clock runs at 1.0 GHz and
the block accepts one descriptor in every cycle. The pipeline never stalls
after its input register. Back-pressure is applied only at ``in_ready``.

The latency from accept to ``out_valid`` is 9 cycles, against a limit of 12.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - input register; cost ``k`` from the length
   * - S1
     - bank decode from ``group[2:0]``; address and enable to the two SRAMs of
       that bank, row ``group[10:3]``
   * - S2
     - SRAM read, one-hot bank mux of both words, register
   * - S3
     - SEC-DED syndromes of both words
   * - S4
     - correction, table-error check, profile read, four credit and four depth
       thresholds, ``popcount(B)``
   * - S5
     - per destination, the pass bits ``ok0`` and ``ok1``
   * - S6
     - admission loop: passing set, count, compare with ``M``, keep or drop
   * - S7
     - charge, pool entry choice and write, group rewrite, output record
   * - S8
     - output queue write; ``out_valid`` from the next edge

A descriptor accepted at edge *a* is in stage S\ *i* during cycle *a* + *i*.
The SRAMs sample their address at edge *a* + 2, and their read data is
registered at edge *a* + 3, so the macro's access time (about 0.24 ns with
derate) and the eight-way mux share one cycle.

The spare three cycles of the latency budget may be spent outside S5 to S7
only: a register at each bank, a split of S3 and S4, or a longer output path.
A stage inside S5 to S7 would open the admission loop below, so that a
descriptor could be accepted only every other cycle.

Admission loop
--------------

The admission check of packet *p* must see the charges of every earlier
packet. When *p* is in S5, packet *p* - 1 is in S6 and not yet decided, and
packet *p* - 2 is in S7 and is charged at the end of that cycle.

S4 therefore computes four credit thresholds, ``k + F`` plus none, one or
both of the costs of *p* - 1 and *p* - 2, and the four depth thresholds
``L - k`` minus the same costs. The sums are 18 bits wide and the depth
terms are signed, so ``F = 65535`` with ``k = 256``, or ``L < k``, can't
wrap into a pass.

Each destination slice adds its own registered return to its credit
(saturating at 65535) and takes its own registered dequeue from its depth
(flooring at 0). It compares the results with the four thresholds and uses
its own admitted bit of *p* - 2 as a late select. This gives two pass bits:
``ok0`` for the case that *p* - 1 does not take the destination, and ``ok1``
for the case that it does.

In S6, *p* forms ``cA = B & (pre ? ok1 : ok0)``, where ``pre`` is the
registered passing set of *p* - 1, and ``cB = B & ok0``. Both are counted
and compared with ``M`` in parallel, and the registered keep bit of *p* - 1
selects one result. S6 holds two 64-bit popcounts and a compare, all from
registers, and is the longest path of the block. Keep is broadcast to the
slices in the next cycle, where it meets only late selects.

Returns and dequeues are registered at the north pins, decoded, and
registered again next to each group of four slices, so that the slice adder
starts from a local register. They reach the counter two cycles after they
arrive. A check may miss an update that is still in these registers. That is
conservative, because a return only raises credit and a dequeue only lowers
depth.

Counter arithmetic
------------------

At every edge, each slice computes::

    credit <= min(credit + return, 65535) - charge
    depth  <= max(depth - dequeue, 0) + charge

The checks use the same saturated values. A charge is made only where the
check passed, so credit can't fall below the floor and depth can't rise
above the limit.

Group table
-----------

The 2,048 groups are held in eight banks selected by ``group[2:0]``. Each
bank has a 256x64 macro for the bitmap and a 256x34 macro for the bitmap's 8
check bits, the 16-bit pointer, the 4-bit profile index and 6 check bits
over pointer and profile. Both codes are extended Hamming (SEC-DED): (72, 64)
for the bitmap, (26, 20) for the fields.

A table access from the AHB slave takes one slot of the pipeline. The
register block asks for the slot, ``in_ready`` is held low for one cycle, and
the access travels down S1 to S4 in place of a descriptor. A write stores
both words in S1. A read returns the corrected words from S4.

Pool
----

The pool has 128 entries in two 128x64 macros. Word A is the pruned bitmap.
Word B holds the original group (11 bits), the pointer (16), the bitmap's 8
check bits, 7 check bits over group and pointer, and zeros.

A free vector of 128 bits records which entries are free. Two candidates are
registered a cycle ahead of use: the first free entry, and the next free
entry after it. Because an allocation made in the previous cycle is not yet
visible in the candidates, an allocation takes the first candidate unless it
equals the entry taken in the previous cycle, in which case it takes the
second. The choice is by index and not by whether the previous packet
allocated, because an entry freed below the candidates during a run of
pruned packets would otherwise be given out twice.

The macros are single-port. The S7 write of a pruned packet has priority,
and a read from the two-entry request buffer goes in a cycle without a
write. Read data is registered at the macro, decoded in the next cycle and
registered at the ports, so a response comes at least 3 cycles after its
request. Each pruned packet costs one write and one read, so the block
sustains one descriptor per cycle only while at most half of the packets are
pruned and the replication engine keeps up. Otherwise the pool fills and
``in_ready`` falls.

Output queue and ``in_ready``
-----------------------------

The output queue has latency plus two entries, 11, each holding the
descriptor, the bitmap and the pointer (144 bits). ``in_ready`` is a
register, computed from the next cycle's counts with this cycle's accept and
queue read included. Two counts are kept. The held count runs from accept
to the read from ``out_*`` or the drop, and the in-flight count from accept
to the queue write or the drop. ``in_ready`` is high only while fewer than
11 descriptors are held and the free pool entries exceed the in-flight
count, so a descriptor that enters S0 always finds room at S8 and, if
pruned, a pool entry at S7. The interface document gives the rule.

With ``out_ready`` high the queue holds at most one entry, and up to nine
descriptors are in flight, so 11 entries keep ``in_ready`` high. A smaller
queue, or a ready computed without this cycle's accept, lets ``in_ready``
fall in steady traffic.

Configuration
-------------

The AHB-Lite slave runs on ``fab_clk``. Each access passes through a
four-phase request and acknowledge bridge, with held address and data, to
the register block on ``core_clk``. The held fields are flip-flops without
reset and are sampled only after the synchronized request, so they are
stable when read. The register map is in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - period
     - mode
     - use
   * - ``core_clk``
     - 1.0 ns
     - func
     - everything but the AHB slave and the fabric half of the bridge
   * - ``fab_clk``
     - 2.0 ns
     - func
     - AHB slave, fabric half of the bridge, fabric reset logic
   * - ``scan_clk``
     - 10 ns
     - shift
     - one SDC clock on both clock ports

``core_clk`` and ``fab_clk`` are asynchronous. Every crossing is a
two-flip-flop synchronizer on a single control bit (request, acknowledge,
busy, the core reset's fabric view), with held data qualified by it. Each
crossing is bounded by a maximum delay of 1.0 ns without clock latency, so
that the held data arrives before the control bit can be seen.

Clock gates (``ICGx1`` or ``ICGx2``, regular or low threshold) enable each
destination slice, each pipeline stage by its valid, the output queue
entries, the profile and counter registers. Their test enable is
``scan_en``. Every gate in front of registers that have a reset value takes
the synchronized reset into its enable, so those registers are clocked
during reset.

Some registers run on the free clock. A register of one or two bits (a
valid, a handshake flag, a synchronizer stage) is not gated, because its
gate would cost as much as the flip-flops it saves. The counters and
pointers that traffic writes on most cycles (the input stage's held and
in-flight counts, the output queue's pointers and count, the pool's request
buffer pointers and last allocated entry) gain nothing from a gate. The 64
sticky dequeue error bits run on the free clock because a gate enabled by
the OR of all 64 slices' errors missed setup by 33 ps at the slow corner in
run full_aac10d4. The clock gating check (``scripts/check_gating.tcl``)
traces every flip-flop and latch to a clock gate or to a clock port, and
fails on any other free-running register of three bits or more.

The clock tree is built by the flow's tree builder from ``BUFx12`` cells,
with clock wires estimated on M5, where they are routed. The builder treats
the clock gates as macro sinks and clusters them within 40 um instead of its
own 84 um, because the long top-tree nets near the keep-out are the ones that
routing slows down. Before it is built,
each clock gate is placed at the centroid of the flip-flops it clocks.
Placement pulls a gate toward its enable logic instead, which left the input
stage's gate 123 um from its registers in a trial, with a 434 ps slew on its
output net. A ``BUFx12`` at the
``core_clk`` pin drives the tree, because the port's ``BUFx2`` driver took
127 ps over the wire to the tree's root. The SRAM clock pins are taken off
the clock before the tree is built, since the builder would give them a
macro tree of their own, clocked well ahead of the flip-flops. After the
tree is built, a port register that lies more than 40 um from the other
flip-flops of its leaf first gets a copy of that leaf's buffer of its own,
driven from the same net and placed at the register. In run full_fc54159
the builder put ``u_update.deq_valid_q`` on one leaf with six SRAM control
registers 69 um away; its clock pin read 119 ps of slew at the typical
corner and came 70 ps after the mean at the slow one. A leaf whose sinks
lie more than 40 um apart is then split: the sinks are grouped, each group
taking those within 40 um of its first sink, the largest group keeps the
leaf's buffer, and each other group gets a copy of it at its centroid. In
run full_1c1067d a leaf of ``u_table.s3_clk`` drove one register 100 um
from the others, whose clock pin read 68.9 ps of slew at the typical
corner. A leaf buffer that lies
more than 10 um from the centroid of its sinks, or whose way there crosses a
macro or the keep-out, is moved to that centroid, or beside the obstacle that
covers it. In the small gated trees the builder leaves its leaf buffers at
the branch points of an H-tree, up to 61 um from their sinks in run
full_8c7a2c6, where such leaf nets gave clock slews of up to 87 ps at the
typical corner. The constraints are then read again against the built tree.

The clock gates are then balanced by delay at the slow corner. The builder
balances the gated subtrees on its own estimate, which left the gates'
register means from -55 to +58 ps about the mean register arrival in run
clean_708df7c. A gate whose registers are more than 20 ps early gets one to
three ``BUFx12`` stages at its clock input. A gate more than 20 ps late
loses the builder's delay buffers from a chain of its own, in which each
buffer drives a single pin. Other late gates are left as they are, because
a gate moved up the tree adds its load to the net above, and in a trial the
moved gates became later still. Up to three passes are made, each measured
again. Each SRAM then gets a ``BUFx4`` beside its clock pin. It is hung
first on the nearest leaf that is not behind a clock gate, and then moved
to the leaf within 60 um that brings the pin nearest the mean register
arrival. On the nearest leaf alone, the SRAM clock pins lay from 85 ps ahead
of the mean to 62 ps behind it in run clean_708df7c.

The port registers of ``core_clk`` (the first and last flip-flops on the
paths of its ports, scan ports aside) must be clocked within 50 ps of the
mean register arrival. The flow brings them within 30 ps at the slow corner
after the tree is built: a group of port registers on one leaf that is
clocked early gets a ``BUFx4`` of its own behind that leaf, and a late group
moves to the input of its leaf buffer. Where every port register behind a
clock gate is early, the gate's own clock input gets the ``BUFx4``, which
also gives the gate's enable more time. The ``fab_clk``
tree, far smaller than the ``core_clk`` tree, is delayed at its root by a
chain of ``BUFx12`` stages until its mean register arrival is within one
stage of the ``core_clk`` tree's at the slow corner. In shift mode both
ports carry the scan clock, so the two trees must arrive together. The
implementation flow also keeps the hold checks between the two functional
clocks, which then match shift mode's. Setup and hold are repaired at the
slow and fast corners with a setup margin of 30 ps and a hold margin of
15 ps. Slew and load are repaired with margins of 15% and 10%, and once
more on the final global routes with a slew margin of 30%: in run
full_fc54159 the far loads of one net read 1.25 times their global-route
slew on the extracted detailed routes, 321.7 ps against the limit of
320 ps. ``make clock-report``
gives the latency, skew and slew of each clock and the spread of the port
registers, one corner a run.

Resets
------

Both resets are active low, assert asynchronously and are released through a
two-stage reset synchronizer in their own domain. The raw reset pins reach
only the synchronizer flip-flops, with one exception given below. The scan
flip-flop has no reset, so the functional logic uses synchronous resets from
the synchronizer outputs.

A core reset clears the whole core domain and keeps the SRAM contents. The
link partners on ``core_clk`` are reset with the block, because credit,
depth and pool entries restart. The synchronizer output holds ``in_ready``,
``pool_req_ready``, ``crd_ready``, ``deq_ready``, ``out_valid`` and
``pool_rsp_valid`` low with no register in between, so no edge inside the
reset moves a transfer. ``crd_ready`` and ``deq_ready`` tell the credit
source and the VOQ when updates are taken, because either can leave its own
reset a cycle before the block and would otherwise lose the first updates.

The fabric domain sees the core reset through a reset synchronizer on
``fab_clk``, which asserts at once and so catches a pulse shorter than a
fabric cycle, followed by two more fabric flip-flops, so that no fabric
register sees the asynchronous edge. An AHB access that meets the core
reset ends with ERROR. The fabric view of the core reset (``core_down``) is
also synchronized back to the core half of the bridge. After a core reset
the core half holds its busy flag high and serves nothing until it has seen
``core_down`` rise and fall again with the request low. The fabric half
drops its request while ``core_down`` is high and raises none while it sees
busy, so a request raised before the fabric domain saw the reset is never
served, and its acknowledge can't complete a later access. The request has
fallen by the fabric edge at which ``core_down`` falls, and a fabric cycle is
longer than the one core cycle by which the two synchronizers can differ.

A fabric reset alone leaves traffic and configuration as they are. After it,
the fabric half of the bridge waits at least 16 fabric cycles, and then
until the core half's synchronized busy and acknowledge are low, before it
raises a new request. An access that the core had started before the reset
therefore finishes before a new one can begin, and its answer can't complete
the new access.

AHB-Lite wants ``HREADYOUT`` high during reset. The reset synchronizer keeps
the slave in reset for two edges after the pin rises, and a master that
leaves reset at once could have its first transfer accepted by a slave that
is still in reset. ``ahb_hreadyout`` is therefore high while the
``fab_rst_n`` pin is low and low from its rise until the slave leaves reset.
This gate is the one combinational load on a raw reset pin, and its path is
bounded by the reset's maximum delay.

Modes and test
--------------

There are two modes. In ``func``, ``scan_en`` is 0 and the scan ports are
idle. The paths from ``scan_in`` are false in that mode, because they end
only at SI pins that ``scan_en`` deselects, so the first flip-flop of a chain
is not a port register there. In ``shift``, ``scan_en`` is 1 and both clock ports carry
``scan_clk``. Every flip-flop but the synchronizers is a scan flip-flop
(``SDFH``), stitched by placement into 8 chains whose lengths lie within 5%
of each other. A chain changes clock domain only through a lockup latch.
``scan_out`` is gated by ``scan_en``, so in functional mode it is 0.

The chains are stitched after global placement. The core flip-flops are
ordered up one 12 um column of the core and down the next, and the order is
cut into 8 chains of equal length, so that each chain covers a strip of the
core and its neighbors sit close together. At ``NUM_DEST`` = 48 there are
6,688 core and 105 fabric flip-flops, 849 or 850 to a chain. The last chain ends in
the east, next to the AHB slave, and takes the fabric flip-flops after its
core ones, behind a ``DLLx1`` lockup latch. The latch is clocked by the last
core flip-flop's clock and is open while that clock is low, so the fabric
flip-flops can be clocked up to half a period later without a race. Each
chain ends in an ``AND2`` with ``scan_en`` that drives its ``scan_out``.

Size
----

The plan estimated 54,000 cells at 64 destinations before clock tree and
repair buffers, about 600 gates for each destination slice. The first
synthesis on the approved cell list, with the flow's delay-driven mapping,
measured more:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``NUM_DEST``
     - synthesized
     - placed
     - cell area placed, um\ :sup:`2`
   * - 64
     - 79,548
     - 82,746
     - 9,294
   * - 48
     - 66,681
     - 69,036
     - 7,804

Each destination costs about 804 synthesized cells, and the rest of the
block about 28,100. Placement adds 3.5 to 4.0% in buffers. A placed count of
48,000 would need about 22 destinations, which is outside the accepted range
of 48 to 64, so ``NUM_DEST`` is 48, the nearest size. The table above comes
from runs trial64 and trial48. Later timing fixes (returns in groups of four
slices, the counter read-back in two levels) brought the design to 70,846
placed cells. The clock tree, hold buffers and repair after it add about
10%, so the final layout of run full_aac10d4 has 77,645 placed cells
(sign-off's count, without fill and taps) at ``NUM_DEST`` = 48, the bottom
of the accepted range, and that of run full_8c7a2c6 79,675. The planned
size of the block is therefore about 80,000 placed cells in the final
layout. This is below the ceiling of 96,000, and the synthesized count
(70,016 in run full_8c7a2c6) is well inside the 1.5-times bound of the size
check. The runs record gives the runs behind these
figures.

Approved cell list
------------------

The approved list is made at build time from the installed Liberty files of
the regular, low and super-low threshold libraries at all three corners.
It removes every cell with an ``xp33`` drive, every NAND4 and NOR4, every
AND-OR-invert or OR-AND-invert cell with a leg of three inputs, and every
SLVT flip-flop, latch and clock gate. The legs come from the Liberty
function of every single-output inverting cell with two levels or more,
whatever its name. A leg is an AND term when the terms join at the top by an
OR, and an OR term when they join by an AND. So AOI321, OAI31 and
``A2O1A1O1I`` (the function !(A1 A2 C + B C + D), with legs of 3, 2 and 1)
go, and AOI221 and ``O2A1O1I`` (legs of 2, 2 and 1) stay. For the cells
named AOI and OAI, the script also checks the legs against the digits of
the name and stops if they disagree. ``DFFHQx4`` stays on the list,
but synthesis may not use it, because it has no scan twin. The removed
cells are passed as don't-use to synthesis and to every repair step. An
audit reads each netlist and database, fails on any instance off the list,
fill and taps included, and reports the SLVT share against the limit of 28%.

Floorplan
---------

The macros take 9,341 um\ :sup:`2`: eight 256x64 (16.72 x 42.0 um), eight
256x34 (8.93 x 42.0 um) and two 128x64 (16.72 x 21.6 um). In run
ci_2cbb8a1 the placed cells, taps and macros filled 53.2% of a 214.704 x
153.36 um core. For 52% the core grows by 2.3% in area, 1.15% on each side.
The height is rounded up to 72 rows of 2.16 um, 155.52 um, so that a macro
flush with the top edge sits on the M4 tracks, and the width is 1.4 times
that, 217.728 um (4,032 sites). The core is 33,861 um\ :sup:`2`, and the
die, with a margin of 2.16 um on every side, is 222.048 x 159.84 um, or
35,492 um\ :sup:`2`. Run full_569b860 measured 52.0% on this core after
placement. The outline is fixed at RTL freeze.

The keep-out for the chip's process and thermal monitor is 20 x 20 um,
centered 40% in from the die's west edge and 60% up from its south edge, at
(88.819, 95.904) um. Widened to whole sites and rows, it is x 78.786 to
98.820 um and y 85.860 to 106.110 um, as the integration notes give it. It
has a hard placement blockage and a routing blockage on M1 to M7, the power
grid included. Only the M8 and M9 mesh crosses it.

The floorplan follows the data flow from west to east:

- Group-table banks: four along the south edge in the west two thirds, and
  four along the north edge, two on each side of the keep-out's column, so
  that no bank channel opens toward the keep-out. In each bank the 256x64 is
  mirrored so that its pins face the 256x34's pins across a 6 um channel.
  Macros sit flush with the core edge.
- Pool macros: at the east edge, south of the pool pins, pins facing west.
- Input stage and table addressing: at the west edge, between the two bank
  rows. The bank mux and ECC are in the same band, west of the keep-out.
- Destination array and admission: east of the keep-out, under the north
  pins, with the popcount at the array's centroid and each group's return
  and dequeue registers beside it.
- Output queue, pool logic, AHB slave and registers: along the east edge and
  in the south-east corner, with the AHB pins on the south edge east of the
  bank row.

Pins: descriptor in on the west edge, descriptor out and the pool link on
the east edge, credit return and dequeue on the north edge, AHB-Lite and
scan on the south edge. The pin order is in the integration notes.

Signals and clocks route on M1 to M7. M8 and M9 carry only power, and the
block's supply pins are on M9.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M5 straps
over the macros at 2.7 um to reach their M4 supply pins, 0.544 um M7 straps
at 10.8 um, 2.0 um M8 straps at 10.8 um and 1.6 um M9 straps at 21.6 um. The
M7 straps take about 10% of the M7 tracks, which carry little signal wiring
(12 mm of 616 mm in run full_aac10d4). With M7 and M8 at the M9 pitch, that
run dropped 3.9% on VDD and 4.3% on VSS at the pool macros on the east edge,
most of it in the M6 and M8 straps between vias. M7 straps every 5.4 um
dropped less, but spread the placement by 1.8% in wire length. The vias from M6 to M8 are
cut at a 78 nm pitch and those from M8 to M9 at 114 nm, because the default
arrays break the via spacing rules. No grid shape below M8 enters the
keep-out. Static IR drop is at most 3% of the supply on each rail, at the
typical corner, with 2 mW for each group-table macro and 1 mW for each pool
macro. Sign-off adds these figures to each macro's own Liberty power on the
workload (about 2.8 mW), so it takes a table macro at 4.8 mW and a pool macro
at 3.8 mW, which is more than the specification asks. The drop is computed
with the block fed at the chip's bump sites over it, not along whole straps.
The 3% is the block's share; the chip's own drop from its bumps to the
block's pins comes on top.

Timing budgets
--------------

At SS, with 3% setup uncertainty, 5% OCV on cells and nets and 10% on the
typical-only SRAM views, every stage must close at 1.0 ns with scan
flip-flops and clock gates in. The longest paths are the S6 popcounts
(about 0.53 ns in SLVT and 0.65 ns in LVT for a 64-input tree before
wires), the S5 add and compare (about 0.45 ns from local registers) and the
SRAM read into the bank mux (about 0.45 ns). The popcounts may use SLVT
cells, within the limit of 28% SLVT cells.

The credit-return input has 0.42 ns of the cycle after its 0.55 ns budget,
so its first register sits at the north pins. Registers on port paths must
be clocked within 50 ps (5% of the period) of the mean clock arrival.
