mca interface
=============

This page gives what can be seen at the ports and registers of ``mca``, the
multicast admission stage. It is the reference for the testbench and for
software. How the pipeline produces it is in the plan.

Cycles are counted in ``core_clk`` edges. "Edge *t*" is the rising edge at
which a transfer is sampled, and "cycle *t*" is the period that follows it.

Ports
-----

Every port is synchronous to the clock given in the table. Ready and valid
follow the usual rule: a transfer happens at an edge where both are high.
Once ``out_valid`` is high it stays high with the same data until the
transfer. The block never asserts a valid output for a transfer that it
cannot complete.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - descriptor valid
   * - ``in_desc``
     - in
     - 64
     - core
     - descriptor, format below
   * - ``in_ready``
     - out
     - 1
     - core
     - the block accepts a descriptor at the next edge
   * - ``out_valid``
     - out
     - 1
     - core
     - admitted descriptor valid
   * - ``out_desc``
     - out
     - 64
     - core
     - admitted descriptor, zero while ``out_valid`` is low
   * - ``out_bitmap``
     - out
     - 64
     - core
     - admitted destinations, zero while ``out_valid`` is low
   * - ``out_ptr``
     - out
     - 16
     - core
     - replication-list pointer of the group, zero while ``out_valid`` is low
   * - ``out_ready``
     - in
     - 1
     - core
     - the sink takes ``out_*``
   * - ``pool_req_valid``
     - in
     - 1
     - core
     - pool read request
   * - ``pool_req_idx``
     - in
     - 7
     - core
     - pool entry to read and free
   * - ``pool_req_ready``
     - out
     - 1
     - core
     - the block accepts a pool request
   * - ``pool_rsp_valid``
     - out
     - 1
     - core
     - pool response, one cycle, no back-pressure
   * - ``pool_rsp_bitmap``
     - out
     - 64
     - core
     - pruned bitmap, zero while ``pool_rsp_valid`` is low or on error
   * - ``pool_rsp_group``
     - out
     - 11
     - core
     - original group ID, zero while ``pool_rsp_valid`` is low or on error
   * - ``pool_rsp_ptr``
     - out
     - 16
     - core
     - replication-list pointer, zero while ``pool_rsp_valid`` is low or on error
   * - ``pool_rsp_err``
     - out
     - 1
     - core
     - the entry was free, or its data had an uncorrectable error; zero
       while ``pool_rsp_valid`` is low
   * - ``crd_valid``
     - in
     - 1
     - core
     - fabric credit return
   * - ``crd_dest``
     - in
     - 6
     - core
     - destination of the return
   * - ``crd_amount``
     - in
     - 9
     - core
     - credit returned, in 64-byte units, 0 to 511
   * - ``crd_ready``
     - out
     - 1
     - core
     - credit returns are accepted; low only while the core logic is in reset
   * - ``deq_valid``
     - in
     - 1
     - core
     - VOQ dequeue report
   * - ``deq_dest``
     - in
     - 6
     - core
     - destination of the dequeue
   * - ``deq_amount``
     - in
     - 9
     - core
     - depth dequeued, in 64-byte units, 0 to 511
   * - ``deq_ready``
     - out
     - 1
     - core
     - dequeue reports are accepted; low only while the core logic is in reset
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fab
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - transfer size; only 32-bit (``3'b010``) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - bus ready from the interconnect
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - read data, zero except in the last cycle of an OKAY read
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - scan chain outputs, 0 while ``scan_en`` is 0

``NUM_DEST`` destinations are tracked, numbered 0 to ``NUM_DEST - 1``. The
bitmap ports are 64 bits wide at every size. A return or dequeue for a
destination at or above ``NUM_DEST`` is ignored, and output bitmap bits at or
above ``NUM_DEST`` are zero.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[10:0]``
     - group
     - replication group, 0 to 2047; on output of a pruned packet, the pool
       entry in ``[6:0]`` and zero in ``[10:7]``
   * - ``[11]``
     - pool
     - ignored on input; on output, 1 when the packet was pruned
   * - ``[14:12]``
     - tc
     - traffic class
   * - ``[28:15]``
     - length
     - packet length in bytes, 0 to 16383
   * - ``[63:29]``
     - handle
     - packet handle, passed through

The cost of a packet is ``k = max(1, ceil(length / 64))``, from 1 to 256.

Admission
---------

Each accepted descriptor looks up its group. The group entry holds a 64-bit
destination bitmap ``B``, a 16-bit replication-list pointer and a 4-bit
admission profile index. The profile holds a credit floor ``F`` (16 bits), a
depth limit ``L`` (14 bits) and a minimum fanout ``M`` (7 bits).

Destination ``d`` of ``B`` passes when both hold::

    credit[d] >= k + F
    depth[d] + k <= L

The sums are exact (no wrap). The passing set ``c`` has ``n`` members. The
packet is dropped when ``n < max(M, 1)``, when either word of its group
entry has an uncorrectable error, or when ``B`` has a bit set at or above
``NUM_DEST``. A packet dropped for a table error, or for a bitmap bit at or
above ``NUM_DEST``, counts under the table error, whatever its count. Otherwise it is admitted to ``c``. When ``c`` differs from
``B`` the packet is pruned: ``c``, the original group and the pointer are
written to a free pool entry, and the descriptor leaves with the pool flag
set and the entry number in place of the group. A packet that is not pruned
leaves with its descriptor unchanged, apart from bit 11, which is zero.

Admission charges ``k`` to the credit and to the depth of every destination
in ``c``. A dropped packet charges nothing and increments one drop counter,
chosen by reason and traffic class. Admitted descriptors leave in the order
in which they were accepted.

Counters
--------

Each destination has a 16-bit credit counter and a 14-bit depth counter,
both zero after a core reset. At every edge::

    credit <= min(credit + return, 65535) - charge
    depth  <= max(depth - dequeue, 0) + charge

where ``return``, ``dequeue`` and ``charge`` are the amounts applied to that
destination at that edge, zero where there is none. A dequeue larger than the
depth before that edge sets the destination's sticky dequeue error bit. The admission rule
guarantees that ``credit`` never goes below the floor and ``depth`` never
goes above the limit, so neither counter wraps.

Timing of the counters, exactly:

- A return or dequeue sampled at edge *t* (``crd_valid`` or ``deq_valid``
  high) is applied at edge *t* + 2.
- The charge of a descriptor accepted at edge *a* is applied at edge *a* + 8.
- The check of a descriptor accepted at edge *a* uses the counters after edge
  *a* + 5, adds the return or dequeue applied at edge *a* + 6 (with the same
  saturation as the counter), and subtracts the charges of the descriptors
  accepted at edges *a* - 1 and *a* - 2 where they were admitted to ``d``.
  So a check sees every earlier admission, and every update sampled up to
  edge *a* + 4. Updates sampled at edges *a* + 5 to *a* + 7 are not seen by
  that check, which is conservative.

A charge, a return and a dequeue on one counter at one edge are all applied,
as the formulas above state. Two returns to one destination can't meet at one
edge, because the port carries one per cycle.

Descriptor link
---------------

``in_ready`` is registered, and is forced low while the core logic is in
reset. It is high in the cycle after an edge when, after that edge, fewer
than 11 descriptors are held (accepted, and not yet taken from ``out_*`` or
dropped), the free pool entries exceed the descriptors accepted and not yet
written to the output queue or dropped, and no table access takes the cycle.
A descriptor accepted at edge *a* stops counting at edge *a* + 8 if it is
dropped, and is written to the output queue at edge *a* + 9 if it is admitted.
Each table access from the AHB slave takes one cycle in which ``in_ready`` is
low. While ``in_ready`` is low for another reason, the access takes one of
those cycles and adds none. With ``out_ready`` held high and the pool not
full, ``in_ready`` stays high, and one descriptor is accepted per cycle.

An admitted descriptor appears on ``out_*`` 9 edges after its accept edge when
the output queue is empty and ``out_ready`` is high: accepted at edge *a*, it
is shown from edge *a* + 9. The limit is 12. A descriptor that waits behind
another in the output queue is shown from the edge at which the one ahead is
taken. ``out_ready`` may be held low for any time; no descriptor is lost.

Pool link
---------

A request is accepted at an edge where ``pool_req_valid`` and
``pool_req_ready`` are high. ``pool_req_ready`` is high when the two-entry
request buffer has room, and is forced low while the core logic is in reset.
Each accepted request gets exactly one response, with ``pool_rsp_valid`` high
for one cycle, in request order. For a request accepted at edge *r*,
``pool_rsp_valid`` rises at edge *r* + 3 at the earliest, and at edge *r* + 133
at the latest. The read frees the entry.

The single pool port serves writes of pruned packets first, so under
sustained pruning reads wait. A read waits for at most 129 writes in all,
with the one of a request ahead of it, because writes take free entries and
only reads free them. The block sustains one descriptor per cycle
while at most half of the packets are pruned and every entry is read back
soon after its descriptor leaves. When the pool runs out of free entries,
``in_ready`` falls, and no packet is dropped for lack of an entry.

A response has ``pool_rsp_err`` high, with zero data, when the entry was free
after the request's accept edge, or when a read of that entry accepted
earlier still waited to free it, or when either pool word had an
uncorrectable error. A request keeps this answer while it waits, even when
its entry is freed and allocated again meanwhile, and only a read of a used
entry frees it.
A corrected single-bit error returns the right data and increments the
corrected-error counter.

Where requests meet on one entry:

- The entry of a pruned packet is written before its descriptor can appear
  on ``out_*``. A read of that entry after the descriptor has left always
  returns the written data.
- An allocation and a free at one edge are both carried out. They are always
  of different entries, because a free entry can't be read and a used entry
  can't be allocated. A freed entry becomes available for allocation a few
  cycles after its read.
- Two reads of one entry in a row: the first returns the data and frees the
  entry, the second returns an error.

Credit return and dequeue
-------------------------

A return or a dequeue is taken at every edge where its valid is high and
``crd_ready`` (or ``deq_ready``) is high. These readies are low exactly while
the core logic is in reset, and the link partner must send nothing while they
are low. Nothing is taken while they are low. There is no other
back-pressure.

AHB-Lite slave
--------------

The slave serves 32-bit single transfers. ``SEQ`` is served like ``NONSEQ``,
and ``IDLE`` and ``BUSY`` get a zero-wait OKAY. Each served access crosses to
the core clock and back, so it takes wait states, counted as the
data-phase cycles with ``ahb_hreadyout`` low, the first cycle of an ERROR
included. At any phase of ``fab_clk`` against ``core_clk`` at their rated
frequencies, a register access takes 5 to 9, a read of ``CREDIT`` or
``DEPTH`` 6 to 10, and a table command 9 to 13. Up to 3 of these come from
the previous access, whose handshake must return first: with 3 or more idle
cycles before its address phase, an access takes 5 or 6, 6 or 7, and 9 or
10. An access that the slave passes to the core during the 16-cycle hold
after a fabric reset (see Resets) takes at most 21, 22 and 25. That is the
first access after the reset, and also a later one when an earlier access
has ended with ERROR within the hold. Outside the hold, the first access
right after the fabric domain sees the core's release takes at most 10, 11
and 14. An access that ends with ERROR because of its size, its alignment
or a core seen in reset at its start takes 1. An address outside the
register map is passed to the core and takes as long as a read of
``CREDIT``: 6 to 10, at most 22 during the hold and 11 right after the
core's release. An access that meets a core reset while it waits ends with
ERROR and takes at least 2, and at most 2 more than the same access can take
without the reset (1 more for an address outside the register map, which
ends with ERROR anyway): a register access at most 11, a read of ``CREDIT``
or ``DEPTH`` 12, a table command 15 and an unmapped address 11; passed to
the core during the hold, whether the core reset comes during the hold or
after it, at most 23, 24, 27 and 23; as the first right after the fabric
domain sees the core's release, outside the hold, at most 12, 13, 16 and 12.
A transfer ends with a two-cycle ERROR when:

- ``ahb_hsize`` is not 32-bit, or ``ahb_haddr[1:0]`` is not zero;
- the address is not in the register map;
- the fabric domain sees the core logic in reset, at the start of the access
  or while it waits.

An access that ends with ERROR has no effect, apart from a ``TBL_CMD`` write
that meets a core reset, which may or may not have reached the table, whose
contents survive the reset. Writes to read-only registers are ignored and
end OKAY. Offset ``0x10C`` of each profile block is not mapped. When the core
reset is seen in the same fabric cycle as the end of an access, the access
ends with ERROR.

Registers
---------

Addresses are byte addresses. All registers are in the core clock domain and
are cleared by a core reset. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - content
   * - ``0x0000``
     - ``ID``
     - R
     - ``[31:16]`` 0x4D43, ``[15:8]`` ``NUM_DEST``, ``[7:0]`` 0x01
   * - ``0x0004``
     - ``POOL_FREE``
     - R
     - ``[7:0]`` number of free pool entries, 128 after reset
   * - ``0x0008``
     - ``CORR_COUNT``
     - R, W clears
     - lookups, table reads and pool reads in which either word had a
       corrected single-bit error (one count each), 32 bits, wrapping; reads
       of free pool entries never count
   * - ``0x000C``
     - ``INJ_CTRL``
     - RW
     - ``[0]`` apply the injection to table writes, ``[1]`` apply it to every
       pool write
   * - ``0x0010``
     - ``INJ_CHECK``
     - RW
     - ``[7:0]`` mask XORed into the bitmap check bits, ``[14:8]`` mask XORed
       into the field check bits (the low 6 for the table, all 7 for the
       pool). The top check bit of each code is the overall parity
   * - ``0x0014``
     - ``INJ_DATA``
     - RW
     - ``[5:0]`` bitmap bit to invert, ``[6]`` invert it; ``[12:8]`` field bit
       to invert, ``[13]`` invert it. The field word is the pointer in bits 0
       to 15 and the profile in 16 to 19 for the table, the group in bits 0
       to 10 and the pointer in 11 to 26 for the pool. An index past the end
       of the word inverts nothing
   * - ``0x0018``
     - ``DEQ_ERR_LO``
     - R, W1C
     - sticky dequeue error of destinations 0 to 31
   * - ``0x001C``
     - ``DEQ_ERR_HI``
     - R, W1C
     - sticky dequeue error of destinations 32 to 63
   * - ``0x0040 + 4i``
     - ``DROP[i]``
     - R, W clears
     - dropped packets, ``i = 8 * reason + tc``; reason 0 is below the
       minimum fanout, reason 1 is a table error; 32 bits, wrapping
   * - ``0x0080``
     - ``TBL_BITMAP_LO``
     - RW
     - bitmap ``[31:0]`` to write, or read back
   * - ``0x0084``
     - ``TBL_BITMAP_HI``
     - RW
     - bitmap ``[63:32]`` to write, or read back
   * - ``0x0088``
     - ``TBL_FIELDS``
     - RW
     - ``[15:0]`` pointer, ``[19:16]`` profile; after a read, ``[24]`` a
       single-bit error was corrected, ``[25]`` the entry has an
       uncorrectable error (both also writable, and ignored by a table
       write)
   * - ``0x008C``
     - ``TBL_CMD``
     - W
     - ``[10:0]`` group, ``[31]`` 1 to write, 0 to read; reads as zero
   * - ``0x0100 + 16p``
     - ``PROF_FLOOR[p]``
     - RW
     - ``[15:0]`` credit floor ``F`` of profile ``p``, 0 to 15
   * - ``0x0104 + 16p``
     - ``PROF_LIMIT[p]``
     - RW
     - ``[13:0]`` depth limit ``L``
   * - ``0x0108 + 16p``
     - ``PROF_MIN[p]``
     - RW
     - ``[6:0]`` minimum fanout ``M``
   * - ``0x0400 + 4d``
     - ``CREDIT[d]``
     - R
     - ``[15:0]`` credit of destination ``d``, 0 to 63; zero at or above
       ``NUM_DEST``
   * - ``0x0500 + 4d``
     - ``DEPTH[d]``
     - R
     - ``[13:0]`` depth of destination ``d``; zero at or above ``NUM_DEST``

The counters and ``POOL_FREE`` change at these edges:

- For a packet accepted at edge *a*, a drop counts at edge *a* + 9, a
  corrected lookup counts at edge *a* + 6, and its pool allocation lowers
  ``POOL_FREE`` at edge *a* + 8.
- A pool read accepted at edge *r* raises ``POOL_FREE`` at edge *r* + 1 at the
  earliest, and later while writes hold the port.
- A corrected pool word counts at the edge after the one at which its
  response rises.

After a core reset every profile is zero, so every packet is dropped (its
depth check fails) until software writes the limits. The group table is not
cleared by any reset, and holds random data at power-up, so software writes
every group before traffic uses it.

A write to ``TBL_CMD`` with bit 31 set writes both words of the group from
``TBL_BITMAP_LO``, ``TBL_BITMAP_HI`` and ``TBL_FIELDS``, with fresh check
bits. A write with bit 31 clear reads both words, corrects them, and loads
the three registers with the result and its error bits. The AHB access ends
when the table access is done. While ``INJ_CTRL[0]`` is set, a table write
stores its check bits XORed with ``INJ_CHECK`` and its data with the bits
that ``INJ_DATA`` selects inverted. One inverted bit gives a single-bit
error, which lookups and reads correct; two give an uncorrectable error.
``INJ_CTRL[1]`` does the same to every pool write while it is set.

Where requests meet
-------------------

- A table write or read and a descriptor lookup: each table access holds
  ``in_ready`` low for one cycle and uses that slot of the pipeline.
  Descriptors accepted before the slot see the old entry, those accepted
  after it see the new one. A lookup never sees half of a write.
- A profile write and packets in flight: each of the three fields takes
  effect for the packets that reach the profile read after the write. A
  packet may see the new value of one field and the old one of another only
  when the fields are written by separate accesses during traffic. The order
  against packets in flight is otherwise free.
- A read of ``CREDIT``, ``DEPTH``, ``POOL_FREE`` or a counter during traffic
  returns the value at one edge between the start and the end of the access.
- A write that clears a counter at the edge where the counter increments:
  the counter takes that edge's increment instead of zero, so a ``DROP[i]``
  counter reads 1 and ``CORR_COUNT`` reads the number of counts of that edge
  (0, 1 or 2, since a lookup and a pool read can count at one edge).
- A write to ``DEQ_ERR_*`` at the edge where a new error is set: the new
  error stays set.

Resets
------

``core_rst_n`` resets the whole core clock domain: counters, profiles, drop
counters, the pool free list, the output queue and the pipeline. The SRAM
contents are kept. The link partners on ``core_clk`` must be reset with the
block, because the credit and depth they track and the pool entries they hold
restart with it. While the core logic is in reset, ``in_ready``,
``pool_req_ready``, ``crd_ready``, ``deq_ready``, ``out_valid`` and
``pool_rsp_valid`` are low, and nothing is accepted. The valids fall as soon
as the reset asserts, and the data outputs are cleared at the first
``core_clk`` edge of the reset. After ``core_rst_n``
rises, these readies rise within 4 core cycles.

``fab_rst_n`` resets the AHB slave and the fabric half of its bridge only.
Traffic, counters and configuration are not touched. An access that is in
flight when the fabric reset asserts may or may not take effect in the core,
but a write takes effect whole or not at all. While ``fab_rst_n`` is low,
``ahb_hreadyout`` is high, as AHB-Lite requires. From the rise of
``fab_rst_n`` until the slave is out of reset, ``ahb_hreadyout`` is low, so
a transfer that the master starts at once is held, not lost. After its
reset, the slave holds every access that it passes to the core until 16
fabric cycles after ``ahb_hreadyout`` rises (the hold), and until the core
has finished anything that it had started before the reset, so that an old
answer can't complete a new access. A core reset leaves no old answer, so an
access that meets one ends with ERROR as soon as the fabric domain sees the
reset, during the hold too. An access that ends with ERROR for its
size, its alignment or a core seen in reset at its start is not passed to
the core and takes 1 wait state.

A core reset is seen by the fabric domain within 4 fabric cycles when
``core_rst_n`` is low for at least 200 ps, the shortest low time for which
the block is built. An access that meets it ends with ERROR. After the core
comes out of reset, accesses end with ERROR until the fabric domain sees the
release, at most 6 fabric cycles after ``core_rst_n`` rises, and are served
normally after that.

Scan
----

``scan_en`` high selects shift in every scan flip-flop and enables every
clock gate. In shift mode both clock ports carry the scan clock. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``. In functional mode
``scan_en`` must be 0, and ``scan_out`` is then 0.
