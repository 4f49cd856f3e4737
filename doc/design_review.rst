mca design review
=================

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. The first review found R1 to R15. A
second review of the plan and the requirements found S1 to S5. Each row
gives the failing case, its severity, the fix that is now in the plan and
the interface, and the test or run that covers it. The fault column names
the ``[[fault]]`` of the sign-off configuration that undoes the fix, or gives
the reason why the finding has none. The covering test must fail with every
fault planted, which you can confirm with
``signoff run signoff/mca.toml --only faults``. Bench runs are named by their
plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 15 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - fault
   * - R1
     - serious
     - Two pruned packets back to back take pool entry 0, because the second
       one's find-first ran before the first cleared its bit. The first
       read returns the second packet's bitmap, and the free count drifts.
     - Two candidates registered a cycle ahead, the first free entry and the
       next one (see S1 for the selection rule).
     - ``test=prune``, which reads every entry back against the model
     - ``r1_single_candidate``
   * - R2
     - serious
     - A core reset alone in mid-traffic frees pool entries that the
       replication engine still holds, and restarts credit and depth while
       the partners keep their own view.
     - ``core_rst_n`` resets the whole core domain and its link partners
       with it, as the integration notes require.
     - ``test=core_reset``, which resets the link models with the block
     - ``r2_partners_not_reset``, in the bench, because the fix is a rule
       of integration. The bench no longer resets its link partners with the
       block.
   * - R3
     - serious
     - After a fabric reset during an access, the next access is completed
       by the old acknowledge and returns old data, and every later response
       is one behind.
     - After its reset, the fabric half raises no request until the core
       half's synchronized acknowledge is low (extended by S3).
     - ``test=fab_reset``
     - ``r3_no_wait``, which drops the S3 wait as well. With the 16-cycle
       hold of S3 in place, the acknowledge wait alone changes nothing at the
       interface at the stated clocks, because the core half ends any access
       well within the hold.
   * - R4
     - serious
     - S5 needed the return decode, a fan-out of 64 over about 170 um, the
       charge of *p* - 2 and a multi-operand add in one cycle, about 1.05 ns
       at SS.
     - Four credit and four depth thresholds computed in S4; each slice adds
       only its own registered update and late-selects by its own admitted
       bit of *p* - 2; updates registered a second time beside each slice
       group.
     - placed timing at SS, worst S5 and S6 paths in the runs record
     - none. The fix is a timing property and leaves the function
       unchanged, so no bench run can catch it. Only placed or routed timing
       at SS judges it. ``flow/stage_paths.tcl`` reports without failing, the
       slack check needs the routed layout, and rebuilding the flow on a copy
       takes hours.
   * - R5
     - moderate
     - A 12-entry output queue with ``in_ready`` computed without this
       cycle's accept let 13 descriptors into 12 entries, and at 12 cycles
       of latency throughput fell to 0.86 to 0.92 per cycle.
     - Queue of latency plus two entries; ``in_ready`` from next-cycle
       counts.
     - ``test=backpressure``; ``FIGURE mpps`` of ``test=workload``
     - none planted (moderate)
   * - R6
     - moderate
     - A spare cycle used to split the S6 popcount puts a stage inside the
       loop, so one descriptor is accepted every two cycles.
     - Spare cycles only outside S5 to S7.
     - ``FIGURE mpps`` and ``FIGURE latency_cycles`` of ``test=workload``
     - none planted (moderate, a throughput figure)
   * - R7
     - moderate
     - With writes first on the single-port pool a read could wait 127
       cycles, and under sustained pruning the pool filled and packets were
       dropped for a reason the requirements do not give.
     - Variable, in-order response latency; ``in_ready`` reserves a pool
       entry for every descriptor in flight; the sustained limit is stated.
     - ``test=poolfull``, every packet pruned with a slow reader
     - none planted (moderate)
   * - R8
     - moderate
     - A core reset pulse shorter than a ``fab_clk`` period was missed by a
       plain two-flop sampler, and the AHB access in flight hung.
     - The fabric domain sees the core reset through a reset synchronizer
       that asserts at once.
     - ``test=short_reset``
     - none planted (moderate)
   * - R9
     - moderate
     - Registers behind clock gates whose enables are 0 during reset get no
       edge, so their synchronous reset never acts.
     - The synchronized reset is part of every such gate's enable.
     - ``tests/xreset.sh``, a four-state Icarus run of the reset with a
       strict clock-gate model
     - none planted, as ``tests/xreset.sh --bad`` applies its own bad
       input, ``tests/cases/xreset_bad.patch``
   * - R10
     - moderate
     - Ready and valid outputs forced low from the raw reset pin break the
       rule that the raw pin reaches only synchronizers.
     - They are forced low from the reset synchronizer's output.
     - signoff crossings; ``test=core_reset``
     - none planted, because the crossings check needs a synthesised
       netlist in the project
   * - R11
     - moderate
     - ``NUM_DEST`` set from a count before tree and hold buffers misses the
       placed-cell target by about 15%.
     - The rule is on placed cells in the final layout, with the buffer
       share measured at the first placement.
     - cell counts at synthesis and placement in the runs record
     - none, as this is a cell-count rule of the flow
   * - R12
     - moderate
     - Four north banks abutted from the west edge opened a bank channel
       onto the keep-out with 6.8 um of rows for 218 signals to turn.
     - The north row leaves the keep-out's column free, two banks on each
       side.
     - the floorplan check; congestion at global route
     - ``sram_moved`` (bank 2's check-bit SRAM moved 1.08 um east in the
       final database, caught by the floorplan check), run with
       ``--release`` only, because it needs the finished layout
   * - R13
     - minor
     - Credit 65535 plus a return was compared as 65735 while the counter
       saturates, admitting a packet the counter can't pay for.
     - Checks use the saturated value.
     - ``test=extremes``
     - none planted (minor)
   * - R14
     - minor
     - ``k + F`` wrapped in 16 bits and ``L - k`` in 14 bits, passing every
       destination.
     - 18-bit sums, signed ``L - k``.
     - ``test=extremes``
     - none planted (minor)
   * - R15
     - minor
     - In functional mode ``scan_out`` is an unconstrained endpoint, so the
       placement check fails.
     - ``scan_out`` is gated by ``scan_en``, held 0 in functional mode.
     - ``signoff run --early`` in CI
     - none, because the early run needs a placed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 15 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - fault
   * - S1
     - serious
     - Entries 0 to 4 used, entry 2 freed while pruned packets arrive back to
       back. The candidates, computed before the previous allocation shows,
       are 2 and 5 while the previous packet has just taken 5. Selecting the
       second candidate because the previous packet allocated gives 5 twice.
     - The choice is by index: the first candidate unless it equals the
       entry just taken, else the second.
     - ``test=prune``, with frees below the candidates in the cycle before
       two pool writes in a row
     - ``s1_choice_by_alloc``
   * - S2
     - moderate
     - The credit source leaves its own reset a cycle before the block and
       returns credit that the block ignores, so the destination stays short
       until the next reset.
     - New outputs ``crd_ready`` and ``deq_ready`` from the core reset
       synchronizer; partners send nothing while they are low.
     - ``test=core_reset``, with an update in the first cycle allowed
     - ``s2_ready_from_pin``
   * - S3
     - moderate
     - A fabric reset clears held request fields while the core half samples
       them, or a short fabric reset lets the old acknowledge complete a new
       request.
     - Held fields are flip-flops without reset. After a fabric reset the
       fabric half waits 16 cycles and then for the core half's busy and
       acknowledge to fall.
     - ``test=fab_reset``, during a table read
     - ``s3_held_data_reset``, and ``r3_no_wait`` also drops its wait
   * - S4
     - moderate
     - The master drives a write in the first cycle after ``fab_rst_n``
       rises; the slave, still in reset for two edges with ``HREADYOUT``
       high, completes it with OKAY and loses it.
     - ``ahb_hreadyout`` is high while the pin is low and low from its rise
       until the slave leaves reset.
     - ``test=fab_reset``, with a write in the first cycle after the rise
     - ``s4_hreadyout_in_reset``
   * - S5
     - moderate
     - The core reset view asserts asynchronously into running fabric logic,
       so the response and state flip-flops can disagree.
     - Two more ``fab_clk`` flip-flops after the reset synchronizer before
       any fabric logic uses it.
     - ``test=short_reset``; signoff crossings
     - none. The fix prevents metastability, which a zero-delay simulation
       can't show. With the two flip-flops taken out (``core_down`` straight
       from the synchronizer) every bench run still passes, because the early
       assertion is sampled alike in every flip-flop. The crossings check
       needs a synthesised netlist in the project.

Findings after release 1.0
--------------------------

These were found after release 1.0 was signed off. Their fixes are patches
in ``eco/``, applied to the copy of the RTL and testbench that release 1.1
is built from.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 15 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - fault
   * - T1
     - moderate
     - A write that clears a ``DROP[i]`` counter or ``CORR_COUNT`` at the
       edge where the counter increments loses that edge's increment.
     - The clear loads the edge's increment instead of zero.
     - ``test=counter_clear``
     - ``clear_wins``
   * - T2
     - serious
     - Two reads of one pool entry in a row while S7 writes hold the port:
       the first frees the entry, a pruned packet takes it while the second
       read waits, and the second returns the new packet's data and frees
       its entry.
     - Each buffered request records at acceptance whether its entry is
       free or already has a read ahead of it, and the read uses that
       record.
     - ``test=prune``, 16 rounds with the read offset swept
     - ``pool_read_at_start``
   * - T3
     - serious
     - A core reset alone, shorter than the fabric domain takes to see it:
       the core half of the bridge leaves reset with the request low, then
       serves a request raised before the fabric half saw the reset, which
       the slave has already ended with ERROR. A register keeps the write, a
       table command writes the cleared staging registers into the group,
       and the late acknowledge puts every later answer one request out of
       step.
     - The fabric view of the core reset is synchronized back to the core
       half, which stays closed until it has seen that view rise and fall
       with the request low.
     - ``test=short_reset`` and ``test=core_reset``, with register writes,
       table commands and pipelined table-group writes swept against the
       reset
     - ``bridge_open_after_reset``
   * - T4
     - moderate
     - The keep-out was measured from the core area, so it sat 0.432 um east
       and south of the required place, and the floorplan check used the
       same reference.
     - The flow and the check measure from the die's edges.
     - the floorplan check, and ``make check-floorplan`` on the keep-out
       moved back (``tests/cases/keepout_core_reference.tcl``), which must
       fail
     - none. The check's own bad input stands for it in CI
   * - T5
     - moderate
     - The cell list applied the three-input-leg rule by name only, so
       ``A2O1A1O1Ixp25``, an AND-OR-invert cell with legs of 3, 2 and 1,
       stayed approved.
     - The legs come from the Liberty function of every compound inverting
       cell, whatever its name.
     - the cell list's report of compound cells, and the audit of every
       netlist and database
     - ``nand_off_list`` shows that the audit fails on an unapproved cell
