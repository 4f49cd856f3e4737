resume_c51f968: the ECO's timing refresh and the clock gating check
====================================================================

Commit ``c51f968`` changed the flow in one place and added one own check.
The ECO's closing pass (``flow/eco_close.tcl``) now reads the worst setup
slack after every threshold-voltage swap and every swap taken back, because
in clean_92fd79d the timer's incremental update left stale slacks after the
hold swaps and the pass ended by printing -1,228.53 ps on a database that
sign-off timed at +5.4 ps. The clock gating check
(``scripts/check_gating.tcl``) traces the clock pin of every flip-flop and
latch through buffers and inverters to a clock gate or a clock port.

Run
---

``make signoff FLOW_THREADS=12`` of commit ``c51f968``, started at 14:31
in the clone of clean_92fd79d with that run's build in place. Synthesis,
placement, clock tree and routing were up to date (the flow's own make
reported nothing to do for ``route``), so the run started at the timing
ECO on clean_92fd79d's filled routing. It then made the wire ECO, the
final stage, the bump feed points, the whole sign-off run and the own
checks, in 34 min 51 s. The stages before the ECO were not run again.

Before the run, the ECO's three sessions with the new script were run on a
copy of the same filled routing, and every instance's name, cell,
location and orientation were dumped from both 5_4_eco databases: the
193,516 lines were identical.

The closing pass at the slow and fast corners:

::

    eco: 14 swaps at slow fast, SLVT share 21.6%
    worst slack max 5.37
    worst slack min 10.18
    tns max 0.00

Every ``eco:`` line of the typical and the slow and fast sessions is the
same as in clean_92fd79d, so the stale slacks changed no decision on this
routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - clean_92fd79d
     - resume_c51f968
   * - ECO's last printed setup slack
     - -1,228.53 ps
     - +5.37 ps
   * - final DEF, final netlist
     -
     - identical to clean_92fd79d's, apart from the DEF's date
   * - GDS
     -
     - identical record by record, apart from the library and structure dates
   * - ``runs/signoff.csv`` from ``--record``
     -
     - unchanged
   * - whole sign-off run
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - own checks
     - all pass
     - all pass, the clock gating check included

::

    SIGNOFF PASS mca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable, since the clone stands outside the work
area.

The clock gating check on the final database:

::

    check_gating: 6808 flip-flops and latches, 6617 behind 191 clock gates (97.2%), 191 on the free clock
    check_gating: u_regs.deq_err_q          64 bits free, sticky dequeue errors: the gate enabled by the OR of 64 slices missed setup
    check_gating: 86 bits in registers of fewer than 3 bits on the free clock
    check_gating: pass

The other eight listed registers (the input stage's held and in-flight
counts, the output queue's pointers and count, the pool's request pointers
and last entry) hold 41 bits. On a copy of the placed database whose
destination 5 credit register (16 bits) was clocked from ``core_clk``
(``tests/cases/gating_damage.tcl``), the check failed on that register,
as it must. The same pair of runs is part of ``make test``, and ``.ci/run``
on a fresh clone of ``c51f968`` passed in 25 minutes.

Not checked
-----------

The check knows buffers and inverters by their cell names (``BUF``,
``INV``, ``HB``), and stops on any other cell in a clock path. It does not
judge whether a gate's enable is ever low.
