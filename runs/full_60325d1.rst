full_60325d1: the fixes for run full_8c7a2c6 in a routed layout, with a new ECO
================================================================================

The full-size design from synthesis to GDS with the flow of commit
``60325d1``: clock gates at their flip-flops, leaf buffers at their sinks,
port registers balanced after the tree, false paths from ``scan_in`` in
functional mode, a channel between the pool SRAMs and a second slew repair
after global route. Synthesis and placement ran on 8 threads, the clock
tree and routing on 12. The stages up to detailed routing are described
in ``trials_e7ad30d.rst``. The ECO and final stages ran three times, with
commits ``b3830b7``, ``936888b`` and ``4e31ef8``. The figures below come
from the last unless noted.

ECO of commit b3830b7
---------------------

The first ECO repaired 204 hold misses with 479 threshold swaps, and its own
report after the swaps read nonsense (the resizer had taken the wires off
the swapped cells' nets):

::

    eco: 204 hold misses
    [INFO FLW-0966] ECO: 479 threshold-voltage swaps for hold.
    eco: after repair
    worst slack max -869.97
    worst slack min -7.65

On the final layout the whole sign-off run read setup -7.3 ps at one
endpoint, 3 signal pins over the slew limit (worst 0.336 ns), one clock
pin at 60.67 ps at the typical corner and the M1 router marker. Hold, port
skew, IR drop, DRC and every other check passed.

Cause
-----

The functional SDC takes the port delays from the registers' mean clock
arrival (``at_mean_arrival``) at the moment it is read. The ECO read the
SDC before it annotated the extracted wires, so the mean came from wires
without parasitics, and the reference register's routed arrival was later.
In that session 8 clock-gate enables behind ``out_ready`` missed setup by
up to 28 ps, and output ports missed hold, where sign-off, which reads the
SDC on its own extraction, sees neither. The 204 hold misses and the
setup repair's chase of the clock-gate enables were both artifacts.

Fix
---

Commit ``936888b`` reads the SDC after extraction, starts the ECO from
the filled routing each time, and adds ``flow/eco_close.tcl``, run once at
the typical corner (clock pins over 58 ps, for the 60 ps limit) and once
at the slow and fast corners (signal pins over Liberty's slew limit, then
setup misses below 3 ps). Each pass moves a cell one threshold step faster
and keeps the swap only while it gains and the cell's hold slack stays at
3 ps or more.

::

    eco: before repair
    worst slack max -25.28
    worst slack min 0.47
    eco: 0 hold misses
    [INFO FLW-0934] ECO: 61 threshold-voltage swaps, 0 swaps to other cells undone.
    eco: clkbuf_3_6_0_u_admit.s7_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    eco: u_admit.s7_info_q[8]$_DFF_P_/CLK at 59.4 ps, driver clkbuf_3_6_0_u_admit.s7_clk BUFx12_ASAP7_75t_SL
    eco: _105645_ from NAND2xp5_ASAP7_75t_L to NAND2xp5_ASAP7_75t_SL
    eco: place20001 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    eco: wire27245 from HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL
    eco: g_dest[40].g_slice.u_dest.ok1$_SDFF_PN0_/D setup slack 5.4 ps

The last path runs through two ``HB1xp67`` cells that the slew repair had
used as wire repeaters (``wire27244``, ``wire27245``), 100 ps between
them.

Hold margin
-----------

The ECO of ``936888b`` left the fast corner's hold slack at +0.5 ps, from
``u_admit.charge[6]`` to ``g_dest[33]``'s depth register. Commit
``4e31ef8`` adds a hold pass to ``flow/eco_close.tcl``: for each slack
under 5 ps it moves a cell of the data path, the launching cell first,
one threshold step slower, and keeps the swap only while the slack gains
and the cell keeps 10 ps of setup slack.

::

    eco: 1 hold slacks below 5 ps
    eco: place18054 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R
    eco: g_dest[33].g_slice.u_dest.depth[7]$_SDFF_PN0_/D hold slack 6.7 ps
    eco: 5 swaps at slow fast, SLVT share 21.6%
    worst slack max -922.43

The session's own last report read -922 ps of setup after its swaps, while
the final stage's report on the same database reads +5.37 ps and sign-off
+5.4 ps. The cause of that reading was not found. The same passes, run on
a database that already held the earlier swaps, read +5.37 ps, so the
ECO's closing figures are not used; the final report and sign-off are.

Sign-off
--------

``signoff run signoff/mca.toml -j 4 --record`` on the final layout of the
ECO of ``4e31ef8``: SIGNOFF OPEN, 27 checks passed, and the routing check
open on the pending M1 marker alone. The ECO of ``936888b`` had given
SIGNOFF FAIL with 25 passed, the clocks and electrical checks failing only
on pending rows that nothing failed under any more.

.. list-table::
   :header-rows: 1

   * - item
     - full_8c7a2c6
     - full_60325d1, ECO of ``b3830b7``
     - full_60325d1, ECO of ``4e31ef8``
   * - setup, func, SS / TT / FF
     - +10.2 / +130.0 / +148.7 ps
     - -7.3 ps at SS, 1 endpoint
     - +5.4 / +163.7 / +235.7 ps
   * - hold, func, SS / TT / FF
     - +27.9 / +19.6 / +1.4 ps
     - pass
     - +21.2 / +16.7 / +6.7 ps (+0.5 ps at FF with the ECO of ``936888b``)
   * - port registers, core_clk, SS / TT / FF
     - 110 / 85.6 / 70.5 ps, 24 over
     - pass
     - 12.7 / 8.8 / 7.5 ps
   * - clock slew, TT
     - 87.0 ps, 53 pins over
     - 60.67 ps, 1 pin over
     - 59.4 ps
   * - signal slew, SS
     - 18 pins over, worst 0.385 ns
     - 3 pins over, worst 0.336 ns
     - 0.316 ns worst
   * - router markers
     - 2 (M4, M1)
     - 1 (M1)
     - 1 (M1)
   * - IR drop, worst rail
     - 2.00%
     - pass
     - 1.95% (13.7 mV)
   * - power, workload, TT
     - 94.3 mW
     - not read
     - 93.8 mW (estimate, typical-only SRAM views)
   * - placed cells, SLVT share final
     - 79,675, 21.1%
     - not read
     - 79,564, 21.6%

The own checks (``make own-checks``) all pass on the layouts of the ECOs
of ``936888b`` and ``4e31ef8``, with the same figures: the cell
audit of every stage (SLVT 27.1% synthesized, 19.5% placed, 21.6% final),
the four-state reset simulation, the scan shift simulation of the final
netlist, the chain check (849 to 850 flip-flops), the clock report at
three corners (358 port registers on ``core_clk``, as sign-off counts,
within +12.7, +7.5 and +8.8 ps of the mean at SS, FF and TT; clock slew
59.4 ps at TT) and on its bad input, which fails as
it must, and the floorplan check (1,799,431 wire and via shapes clear of
the keep-out, 459 pins). ``make stage-paths-final`` reads S2 at
+327.6 ps, S5 at +5.4 ps, S6 at +30.4 ps and the slice counters at
+24.7 ps.

Router marker
-------------

Detailed routing ran 64 iterations and ended with one M1 spacing marker
between the wires of ``_025309_`` and ``_025315_`` at 73.963 111.446 um.
A trial took the wires off those two nets on the routed database and ran
the detailed router again with the flow's arguments, 8 threads:

::

    post_drt: 2 nets at routing markers
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1384 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1381 violations.

Each pass took 24 minutes on the whole die, and the count did not fall, so
the trial was stopped and is not in the flow. The marker stays listed in
``signoff/pending``.

The marker lies where four cells meet across two row boundaries, all
between x = 73.60 and 74.36 um. ``_083780_`` (``NAND5xp2``) drives
``_025309_`` to ``_083785_`` (``AND4x1``) in the row above, and
``_083786_`` (``MAJIxp5``), beside it, drives ``_025315_`` to
``_083788_`` (``AO21x1``) in the row below. Each net joins two cells
that touch. Moving one of the four
cells by a few sites, then routing again, is the likely fix; it was not
tried.

Not checked
-----------

The hold slack at the fast corner, +6.7 ps, is just over the 4 to 6 ps
that flat timing at a top level can add. The ECO's SLVT guard counted
fill and taps among the cells in this run; the flow now counts logic cells,
as the audit does. The guard did not act here, since the share stayed at
21.6%. ``make signoff`` from a clean checkout was started on commit
``3c2c8c3`` in this session; its record is written when it ends.
