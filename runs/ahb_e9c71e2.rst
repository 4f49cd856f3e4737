ahb_e9c71e2: AHB-Lite wait states at random phases
==================================================

``make ahb-timing`` of commit ``e9c71e2`` on a fresh clone, 1 min 31 s in
all. The test runs the patched RTL in Verilator against every wait-state
bound and response of the interface's AHB-Lite slave section, over 32
seeds of 5,000 accesses each. ``fab_clk`` runs at 1990 to 2010 ps, with
and without up to 30 ps of jitter, at a random phase to ``core_clk``.
Fabric resets come at any point of an access, and core resets of 200 ps
to 80 ns come inside waiting accesses, in and after the hold that follows
a fabric reset, and right after a core release. The synchronizer models
take the old or the new value at random when the input changed less than
40 ps before the edge (about 450 samples a seed, 35 to 229 on the seeds
whose two clocks are locked at 2000 ps).

First classification
--------------------

The test first sorted accesses as the interface then named them: the
first access passed to the core after a fabric reset got the fabric-reset
bounds, and the first after the core's release got the release bounds.
Eight rows failed on every seed:

::

   register        first_after_core_release         3842      5     17   5 to 10  FAIL, out of bound
   register        met_first_after_core_release      677      2     16   2 to 12  FAIL, out of bound
   readback        first_after_core_release         1917      6     17   6 to 11  FAIL, out of bound
   readback        met_first_after_core_release      332      2     18   2 to 13  FAIL, out of bound
   table_command   first_after_core_release         1893      9     21   9 to 14  FAIL, out of bound
   table_command   met_first_after_core_release      354      2     18   2 to 16  FAIL, out of bound
   unmapped        first_after_core_release         2523      6     17   6 to 11  FAIL, out of bound
   unmapped        met_first_after_core_release      467      2     14   2 to 12  FAIL, out of bound
   FAIL ahb_timing: rtl design, 32 seeds in 43 s

Every failure had the same history. A core reset ended the first access
after a fabric reset within the 16-cycle hold, and the next access, the
first after the core's release, began before the hold ended and waited it
out:

::

   FAIL seed 21: write of 0x008c size 2, address phase at 29501535 ps (fab edge 14751),
     4 idle cycles before it, 10 fabric cycles after the fabric reset's release and 2 after
     core_down fell, table_command first_after_core_release: 17 wait states, ended at
     29537535 ps; bound 9 to 14

The bridge's hold counts from the slave's reset, whichever access comes
in it, so the design is sound and the interface was wrong. Commit
``e9c71e2`` gives the hold's bounds (21, 22, 25 and 22, and 23, 24, 27 and
23 with a core reset met) to every access passed to the core during the
hold, and the release bounds to the first access after the release outside
it. The test now sorts by the bridge's hold count.

Result
------

Every access kept its bound and got its response:

.. list-table::
   :header-rows: 1

   * - class
     - any spacing
     - 3 or more idle
     - in the hold
     - first after release
     - core reset met: general, in the hold, after release
   * - register
     - 5 to 9 of 5 to 9
     - 5 to 6 of 5 to 6
     - 6 to 21 of 21
     - 5 to 10 of 10
     - 10 of 11, 21 of 23, 9 of 12
   * - ``CREDIT`` or ``DEPTH`` read
     - 6 to 10 of 6 to 10
     - 6 to 7 of 6 to 7
     - 7 to 22 of 22
     - 6 to 11 of 11
     - 11 of 12, 22 of 24, 9 of 13
   * - table command
     - 9 to 13 of 9 to 13
     - 9 to 10 of 9 to 10
     - 10 to 25 of 25
     - 9 to 14 of 14
     - 13 of 15, 25 of 27, 10 of 16
   * - unmapped address
     - 6 to 10 of 6 to 10
     - 6 to 7 of 6 to 7
     - 7 to 22 of 22
     - 6 to 11 of 11
     - 10 of 11, 21 of 23, 9 of 12

An ERROR at the start (size, alignment, core seen in reset) took 1 wait
state on all 54,185 such accesses. Every access that met a core reset took
at least 2.

::

   PASS ahb_timing: rtl design, 32 seeds in 44 s
   ahb-timing: the slave with one more wait state, must fail
   ahb-timing: the slave with one more wait state failed, as it must

On the copy with one more wait state (``--bad``) 19 of 31 rows failed; the
twelve that passed are the core-reset rows, whose maxima this RTL does not
reach.

Resets at an acknowledge
------------------------

The 2 extra wait states of an access that meets a core reset need a reset
that clears the bridge's acknowledge just before the fabric samples it,
while the first stage of ``core_down``'s synchronizer resolves late.
Random reset times found this rarely. Commit ``24b872e`` adds such resets:
after each rise of the acknowledge, when the fabric edge that would first
sample it follows the next core edge by less than 40 ps, a core reset
comes between the two core edges and within 40 ps of that fabric edge. It
also runs 64 seeds, 4 at a time. ``make ahb-timing`` on a fresh clone of
``24b872e`` (run ahb_24b872e, 1 min 42 s in all, the RTL run 50 s) made
568 such resets over 320,000 accesses, and every access kept its bound and
got its response:

.. list-table::
   :header-rows: 1

   * - class
     - core reset met: general
     - in the hold
     - first after release
   * - register
     - 2 to 11 of 11
     - 2 to 21 of 23
     - 2 to 9 of 12
   * - ``CREDIT`` or ``DEPTH`` read
     - 2 to 11 of 12
     - 2 to 22 of 24
     - 2 to 11 of 13
   * - table command
     - 2 to 14 of 15
     - 2 to 26 of 27
     - 2 to 14 of 16
   * - unmapped address
     - 2 to 10 of 11
     - 2 to 21 of 23
     - 2 to 9 of 12

The rows without a core reset reached the same figures as in the table
above, and the ERROR at the start took 1 wait state on all 109,464 such
accesses. On the copy with one more wait state 19 of 31 rows failed again.

Not reached
-----------

Of the maxima for an access that meets a core reset, only the register
access's in general (11) was reached. The others need the reset at an
acknowledge to fall on an access that would itself have taken its longest
time, which 64 seeds did not give. Those maxima rest on the derivation in
the README. The random resolution covers a change
within 40 ps before the edge; real cells resolve over a window that the
library does not give.
