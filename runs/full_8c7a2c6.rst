full_8c7a2c6: the fixes for run full_aac10d4 in a routed layout, with the threshold-voltage ECO
===============================================================================================

The full-size design from synthesis to GDS with the flow of commit
``8c7a2c6``: M7 straps every 10.8 um, the delayed ``fab_clk`` root, leaf
clock buffers moved past the keep-out, scan port buffers, slew, load and
setup margins, and the threshold-voltage ECO on the routed database.
Synthesis and placement ran on 8 threads (``make place``), the clock tree,
routing, ECO and final stages on 12 (``make final FLOW_THREADS=12``). The
final stage first ran without the ECO and was stopped at its start, once
the ECO stage had been added to ``make final``.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full_aac10d4
     - full_8efff6b and full_25689e6
     - full_8c7a2c6
   * - legalized half-perimeter length
     - 500,950 um (run full_8954610)
     - 540,802 um
     - 531,372 um
   * - utilization at placement
     - 52.0%
     - 52.6%
     - 52.5% (own floorplan check in the CI run of commit ``7e2bb69``, the same placement)
   * - setup and hold after the tree's repair
     - -29.6 ps, -3.3 ps
     - +20.2 ps, +15.0 ps
     - +30.1 ps, +15.0 ps (1,521 hold buffers)
   * - global route wire length
     - 738,337 um
     - 813,376 um
     - 784,272 um
   * - worst slack at global route, before repair
     - -196 ps
     - -474 ps
     - -355 ps
   * - worst slack at global route, after repair (stage report)
     - -35.8 ps
     - -152 ps, repair stopped
     - -40.5 ps (TNS -0.16 ns)

::

    [INFO FLW-0926] Clock tree: 9 leaf buffers moved past a macro or the keep-out to their sinks.
    [INFO FLW-0929] Clock tree: core_clk leads fab_clk by 7.6 ps at the slow corner and 5.7 ps at the fast corner.
    Total          4133570       1133244           27.42%             0 /  0 /  0
    [INFO RSZ-0046] Found 346 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.

The CI run of commit ``7e2bb69`` on 8 threads placed the design with the
same legalized length to the tenth of a micron. Global route had no overflow. The clock nets' global routes are 1.95 times
their half-perimeter length and the signal nets' 1.89 times. The worst
clock net is 6.3 times, against 10.7 and 9.5 in run full_25689e6.

Detailed routing
----------------

Detailed routing took 1 h 58 min on 12 threads, with a peak of 30 GB. It
went from 36,338 violations after the first pass to 6,513, 5,205, 123 and
80, then to 2 that it could not remove:

::

    violation type: Metal Spacing
        srcs: inst:u_pool.u_word_a.u_ram net:u_pool.ram_rd_b\[0\]
        bbox = (203.1680, 23.7600) - (203.1920, 23.8080) on Layer M4
    violation type: Metal Spacing
        srcs: net:_067214_ net:u_update.g_group\[11\].u_crd_gate.en
        bbox = (170.1910, 114.8130) - (170.2080, 114.8140) on Layer M1

Threshold-voltage ECO
---------------------

The first ECO, in one session, read -31.6 ps before and +20.2 ps after its
repair, but sign-off then found three faults in its database: 364 nets
without wires (``parasitics`` and ``lvs`` opens), 26 flip-flops swapped to
SLVT, which the approved list excludes (the own cell audit), and 700 open
supply pins of 350 delay cells (``grid``). The resizer takes the wires off
the nets of every swapped cell while the global router's incremental mode
is on, the ``run`` target loads no don't-use list, and the ECO's
don't-touch flags kept the final stage's ``global_connect`` off the delay
cells that global route's repair had added. Commit ``180651c`` splits the
ECO into a repair session that writes its swaps and a plain session that
makes them on the routed database. Its second run:

::

    eco: before repair
    worst slack max -31.60
    worst slack min 1.43
    [INFO FLW-0934] ECO: 101 threshold-voltage swaps, 0 swaps to other cells undone.
    eco: after repair
    worst slack max 10.19
    [INFO FLW-0941] ECO: 101 threshold-voltage swaps made on the routed database, every routed net kept.

Whole sign-off run
------------------

``signoff run signoff/mca.toml -j 12 --record`` on the final layout of the
second ECO took 16 minutes:

::

    SIGNOFF FAIL mca (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/core_clk: 0.11039 ns (at most 0.05), g_dest[5].g_slice.u_dest.credit[11]$_SDFF_PN0_/CLK at 0.5773, mean 0.4669; 24 of 365 port registers over
    fail slew/func/TT: 87.002 ps (at most 60), u_admit.s7_error_q$_DFF_P_/CLK; 53 of 6808 pins over
    fail slew/func/SS: 18 pins over; worst _127978_/A1 0.3848 ns (at most 0.32)
    fail rules/Metal_Spacing/M1: 1 ... _067214_ and u_update.g_group[11].u_crd_gate.en at 170.200 114.814 um
    fail rules/Metal_Spacing/M4: 1 ... inst:u_pool.u_word_a.u_ram and u_pool.ram_rd_b[0] at 203.180 23.784 um

The ``ir`` and ``slack`` checks failed only on their pending rows, which
nothing failed under any more. The new signoff/pending takes them out and
lists the misses of this run. Rerun on the same layout with it
(``signoff run --only lock,routing,ir`` and ``--only clocks,electrical,slack``,
each with its own ``--out``), ``ir`` and ``slack`` passed and ``routing``,
``clocks`` and ``electrical`` were open, every failing item under a row.

.. list-table::
   :header-rows: 1

   * - figure
     - full_aac10d4
     - full_8c7a2c6
   * - setup at SS, TT, FF (functional)
     - -65.1 ps, +116.7 ps, +162.4 ps
     - +10.2 ps, +130.0 ps, +148.7 ps
   * - hold at SS, TT, FF (both modes)
     - functional +2.0 ps at FF; shift -352 ps at SS
     - +27.9 ps, +19.6 ps, +1.4 ps
   * - output hold in shift mode
     - -205 ps
     - passes
   * - IR drop, worst rail
     - 4.30% (VSS)
     - 2.00% (14.0 mV)
   * - clock slew at TT
     - 193 ps, 65 pins
     - 87.0 ps, 53 pins
   * - port-register skew at SS
     - 45.2 ps
     - 110 ps, 24 of 365 registers
   * - signal slew over 0.32 ns at SS
     - 15 pins, worst 0.414 ns
     - 18 pins, worst 0.385 ns
   * - router markers
     - 1
     - 2
   * - placed cells
     - 77,645
     - 79,675
   * - utilization, final
     - 54.6%
     - 55.3%
   * - wire length
     - not read
     - 656,219 um
   * - power (typical-only SRAM views, estimate)
     - 93.6 mW
     - 94.3 mW

Own checks
----------

The own checks ran on this layout one by one, as in run full_aac10d4, not
through ``make own-checks``. The cell audit passed on every stage, with an
SLVT share of 27.1% synthesized and 21.1% final. The four-state reset
simulation passed (60 of 60), the scan shift simulation passed on the final
netlist and failed on its bad netlist, as it must, the chain check found 8
chains of 849 to 850 flip-flops, and the floorplan check passed. The clock
report failed at the slow corner (``u_update.deq_amount_q[4]`` 51.3 ps
before the mean) and at the typical corner (clock slew 87.0 ps), and passed
at the fast corner. It counts 358 port registers where sign-off counts 365,
and misses the ``g_dest[5]`` credit registers.

Next
----

- The port-register skew comes from clock gates placed on the far side of
  the keep-out from their flip-flops. In this run's placement, 50 clock
  gates lie more than 20 um from the centroid of their flip-flops (the
  worst, ``u_admit.u_s8_gate`` with 129 flip-flops, 78 um), and 2 sit
  across the keep-out from theirs. Place each gate with its flip-flops
  before the tree is built, and judge the enable paths at global route.
- The two router markers and the 18 slew pins need routing changes. An ECO
  that adds or resizes cells still lacks a working detailed routing step.
