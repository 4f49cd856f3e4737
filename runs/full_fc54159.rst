full_fc54159: release 1.1, the four repairs and ECO 1 in one new layout
=======================================================================

This run is ``make signoff`` of commit ``fc54159`` at the default 12
threads, in a new work area on a new machine, with no hand edit. The flow
builds the patched copy in ``build/src``: release 1.0's RTL and testbench
with ``eco/rtl.patch`` (ECO 1, the counter clear), ``eco/rtl_bridge.patch``,
``eco/rtl_pool.patch``, ``eco/tb.patch`` and ``eco/tb_repairs.patch``. The
floorplan measures the keep-out from the die (``FLW-0913`` below), and the
approved list leaves out ``A2O1A1O1Ixp25`` in all three flavours. The
stages up to the clock tree were first run from the working tree of commit
``35661dd``, whose flow inputs are the same; its global route stopped, as
described below, and ``fc54159`` changed only the route stage, so the
stamps kept synthesis, floorplan, placement and the clock tree.

::

   [INFO FLW-0913] Keep-out 78.786 85.860 98.820 106.110
   cell_list: A2O1A1O1I is a compound cell, AOI legs up to 3
   cell_list:   63 cells match three-input leg

Synthesis to the clock tree
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_da4e6e9
     - this run
   * - logic cells, synthesized / placed / after the tree / final (audit)
     - 69,942 / 71,083 / 77,450 / 77,986
     - 69,291 / 71,028 / 77,408 / 78,032
   * - SLVT share, synthesized / placed / final (audit)
     - 26.3% / 19.2% / 19.8%
     - 25.9% / 18.7% / 19.4%
   * - utilization after placement
     - 52.3%
     - 52.1%
   * - setup WNS after placement, ideal clocks, SS
     - not recorded
     - -45.5 ps (``u_update.g_group[1].crd_amount_group_q[2]``)
   * - hold buffers after the tree stage
     - 4,339
     - 4,392
   * - setup WNS after global route's repair, the flow's report
     - +10.24 ps
     - -0.10 ps (``in_valid`` to ``u_in.u_s0_gate.u_icg/ENA``)

Synthesis used no ``A2O1A1O1Ixp25``, and the cell audit passed on every
stage's netlist and database against the new list.

Global routing
--------------

The first global route, with the flow's 30 rounds, ended with an overflow
of 6 (``GRT-0116``), in one routing cell at the keep-out's north-east
corner:

::

   violation type: Vertical congestion
   comment: capacity:14 usage:19 overflow:5
   bbox = (98.6100, 105.4500) - (99.1800, 106.0200) on Layer -

The congestion reports of rounds 5 to 30 had 175, 11, 4, 2, 2 and 1 hot
cells, all in the column from 98.04 to 100.32 um beside the keep-out's east
edge and bank 6's west edge, which both lie at x = 98.82 um. The nets
through the corner cell join cells pressed against the keep-out's east edge
to cells north of it. With the edge at 98.82 um the routing cell from 98.61
to 99.18 um keeps 63% of its tracks; release 1.0's edge at 99.252 um left
87% of its cell. Two trials from the same clock tree database, four
threads each, tried the causes: a lower capacity derate on M3 (0.20 for
0.25) still ended with an overflow of 5, and more rounds reached 0 in round
35 (726,344 um). Commit ``fc54159`` gives the route stage up to 100 rounds,
and the flow's global route then ended in round 35 with no overflow and
726,344 um of wire (release 1.0: 715,663 um in 30 rounds).

Detailed routing
----------------

Detailed routing ended with no marker after 8 iterations, in 1 h 22 min
45 s with 30.6 GB at its peak, and no edit was made to its result. The
machine also ran a CI run on a fresh clone during its first 25 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - markers after each iteration
     - time
   * - release_da4e6e9
     - 31,433, 4,954, 3,627, 95, 17, 15, 15, 0
     - 1 h 23 min
   * - this run
     - 32,050, 5,129, 3,919, 117, 5, 1, 1, 0
     - 1 h 23 min

The ECO
-------

On the routed database the flow's own timing read setup +0.26 ps before
the ECO, on ``in_valid`` to the enable of the S0 clock gate, and one hold
path at -1.62 ps, which the repair pass mended. The closing passes made 4
clock-side swaps at the typical corner and 41 swaps at the slow and fast
corners, and ended at setup +6.69 ps and hold +9.17 ps:

::

   eco: u_in.u_s0_gate.u_icg/ENA setup slack 6.7 ps
   eco: u_table.g_bank[7].u_bank.u_fields.u_ram/addr_in[2] hold slack 9.4 ps
   eco: place19418/A at 317.8 ps, driver place19423 BUFx8_ASAP7_75t_SL
   eco: 41 swaps at slow fast, SLVT share 19.4%
   worst slack max 6.69
   worst slack min 9.17

Sign-off
--------

``signoff run signoff/mca.toml -j 12 --record`` gave SIGNOFF FAIL with 27
checks passed and two failed:

::

   FAIL  electrical   9 of 13 items passed, 222 s
        fail slew/func/SS: 2 pins over; worst place19419/A 0.3217 ns (at most 0.32), _087027_/A 0.3216 ns (at most 0.32)
        fail slew/func/FF: 2 pins over; worst place19419/A 0.3228 ns (at most 0.32), _087027_/A 0.3228 ns (at most 0.32)
   FAIL  clocks       8 of 13 items passed, 501 s
        fail port_skew/func/SS/core_clk: 0.070029 ns (at most 0.05), u_update.deq_valid_q$_SDFF_PN0_/CLK at 0.5141, mean 0.4441; 1 of 360 port registers over
        fail slew/func/TT: 119.34 ps (at most 60), u_update.deq_valid_q$_SDFF_PN0_/CLK; 6 of 6814 pins over
   PASS  slack        39 of 39 items passed, 228 s
   PASS  faults       10 of 10 items passed, 143 s
   SIGNOFF FAIL mca (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The shift-mode items of both checks fail on the same pins.

Electrical. The two pins are the farthest loads of ``net19406``, which a
``BUFx8`` (``place19423``, placed by the resizer on the fan-out of
``u_admit.keep``) drives to 18 loads spread from x = 70 to 167 um. The
repair after global route met the slew limit with its 15% margin on the
estimated wires; on the detailed routes the far loads read 322.8 ps in the
flow's timing. The driver is already SLVT, and the ECO stage can only swap
thresholds, so it left them. A trial on the final database that swapped
the driver's own driver, ``u_admit.keep``, to SLVT (which the list forbids
for a flip-flop, so only as a measurement) took the buffer's input slew
from 40.1 to 34.9 ps and left the far loads at 322.8 ps, so no swap can
mend it. The net must be split or its driver resized, and routed again.

Clocks. ``u_update.deq_valid_q`` is a port register, placed at
(112.4, 78.8) um, south-east of the keep-out. The tree stage hung it on the
leaf ``clkbuf_4_6__f_core_clk_pin_tree_regs`` of the port-register tree,
together with six control registers of the bank 6 and 7 SRAMs at about
(94, 130) um, and then moved the leaf buffer to its sinks (96.8, 123.4) um.
The leaf wire to ``deq_valid_q`` runs about 60 um round the keep-out's east
side, which gives 119.3 ps of clock slew at TT and makes the register 70.0
ps late at SS. In release 1.0 every port register was within 19.9 ps of
the mean. The tree stage must keep each port register's leaf near it.

Both items stand in ``signoff/pending``, and ``signoff run --only
clocks,electrical`` on the same build with those rows read OPEN on both.
Each needs a new route, which this run's time did not allow, so no
``--release`` run was made.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release_da4e6e9
     - this run
   * - setup, functional mode, SS / TT / FF
     - +21.9 / +137.4 / +153.4 ps
     - +5.4 / +136.8 / +153.1 ps
   * - hold, functional mode, SS / TT / FF
     - +28.3 / +18.7 / +10.0 ps
     - +32.1 / +20.9 / +9.2 ps
   * - hold, shift mode, SS / TT / FF
     - +24.8 / +16.4 / +4.8 ps
     - +32.1 / +20.9 / +9.2 ps
   * - setup, shift mode, SS
     - +4.38 ns
     - +4.35 ns
   * - worst ``fab_clk`` path, SS
     - +108.9 ps
     - +107.9 ps
   * - clock slew, TT; port register spread, SS
     - 59.3 ps; 19.9 ps
     - 119.3 ps; 70.0 ps (fail, one register)
   * - placed cells, cell area
     - 77,986; 9,094.1 um2
     - 78,032; 9,062.4 um2
   * - wire length
     - 592,102 um
     - 597,760 um
   * - DRC (74 windows), router markers
     - 0, 0
     - 0, 0
   * - IR drop VDD, power (estimates)
     - 1.95%, 93.8 mW
     - 1.95%, 94.0 mW
   * - bench runs, coverage, mutants
     - 11 runs, 100% / 100%, 100% / 95%
     - 12 runs, 100% / 100%, 100% / 100%

Own checks and views
--------------------

``make signoff`` went on with ``make own-checks``, ``make views``, the view
checks and the picture. The cell audit passed on every stage from synthesis
to the final netlist (78,032 logic cells, SLVT 19.4% final), the four-state
reset simulation passed (60 passed, 0 failed), the scan chain check and the
scan shift simulation passed (8 chains of 849 to 850), the clock gating
check passed (6,617 of 6,814 behind 191 gates), and the floorplan check
passed on the final database: the keep-out, measured from the die, is clear
of cells and of 1,685,711 wire and via shapes. The own clock report failed
at all three corners on the same register as sign-off (+70.0, +66.4 and
+65.8 ps from the mean, 119.3 ps of slew at TT), and on its bad input, as
it must. The views were written, and the abstract, timing model and
netlist checks passed, each failing on its damaged copy as it must.

Not run or not checked
----------------------

- No ``--release`` run, since two checks fail.
- DRC ran on the default draw and on seeds 2 to 5 (``signoff run --only
  drc --seed N``), each with 0 violations; together they drew 184 of the
  die's 368 windows (``runs/full_fc54159_drc_windows.txt``, written by
  ``scripts/drc_windows.py``). The other 184 were not checked.
- The first global route's trials ran outside the flow (a script of the
  session, not committed) from the clock tree database.

