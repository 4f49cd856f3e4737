release_da4e6e9: the clock gate balance routed, and the release run
===================================================================

Commit ``da4e6e9`` puts back the three clock tree changes that commit
``026a5a6`` had taken out after their trial through global route
(``gates_3172969.rst``): the gate balance by delay, the SRAM hook-up by
latency and the 40 um clustering of the clock gates. Everything else in the
flow is that of run clean_3172969. This run is ``make signoff`` of
``da4e6e9`` from a clean checkout at the default 12 threads, in a new work
area, followed by ``signoff run signoff/mca.toml --release`` on the same
build.

The clock tree stage
--------------------

The gate balance made three passes at the slow corner::

   [INFO FLW-0942] Clock tree: gate balance pass 1, 187 gate means from -45.7 to +62.0 ps about the register mean at the slow corner.
   [INFO FLW-0945] Clock tree: 83 late clock gates have no delay buffer of their own and are left as they are, the latest g_dest\[20\].g_slice.u_dest.u_counter_gate.u_icg at +51.4 ps.
   [INFO FLW-0942] Clock tree: gate balance pass 4, 187 gate means from -21.3 to +44.0 ps about the register mean at the slow corner.
   [INFO FLW-0947] Clock tree: SRAM clock pins from 437.5 to 468.7 ps at the slow corner, register mean 445.9 ps.

In all, 30 early gates got delay stages (32 ``BUFx12``) and 7 late gates
lost delay buffers of their own chain. The SRAM hook-up moved 12 of the 18
SRAMs to another leaf. The figures below come from the same measuring
script as the trial of ``gates_3172969.rst`` (one session a database, both
corners loaded as the flow does, placement parasitics after the tree and
global-route parasitics after global route); the reference column is
clean_3172969's own stages, as in that record.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_3172969
     - this run
   * - after the tree: insertion min / mean / max, SS
     - 401.8 / 450.0 / 512.4 ps
     - 417.5 / 446.3 / 494.5 ps
   * - after the tree: skew SS / FF
     - 110.5 / 65.2 ps
     - 77.0 / 49.6 ps
   * - after the tree: gate means about the register mean, SS
     - -45.4 to +61.6 ps
     - -21.9 to +45.0 ps
   * - after the tree: SRAM clock pins, SS
     - 368.5 to 521.1 ps
     - 437.5 to 468.7 ps
   * - after the tree: hold buffers
     - 4,378
     - 4,339
   * - after global route: insertion min / mean / max, SS
     - 421.1 / 471.9 / 534.4 ps
     - 441.5 / 467.9 / 528.5 ps
   * - after global route: skew SS / FF
     - 113.3 / 66.9 ps
     - 87.0 / 63.0 ps
   * - after global route: SRAM clock pins, SS
     - 386.3 to 537.5 ps
     - 453.0 to 491.0 ps
   * - after global route: setup WNS, the flow's report
     - +10.24 ps
     - +16.26 ps
   * - after global route: hold buffers
     - 4,585
     - 4,534
   * - global route: overflow, wire length
     - 0, 715,663 um
     - 0, 714,761 um

From placement to the tree stage the logic cells grew by 6,367, from
71,083 to 77,450 (the cell audit's counts), of which 4,339 are hold
buffers and 1,190 tree buffers (the measuring script's counts). As in
``clock_708df7c.rst``, the hold buffers come from the scan-in hops, not
from the skew: the better balanced tree took their number from 4,378 to
4,339 at this stage and from 4,575 to 4,534 in the final layout.

Detailed routing
----------------

Detailed routing ended with no marker after 8 iterations, in 1 h 23 min
with 29.7 GB at its peak, and no edit was made to its result:

.. list-table::
   :header-rows: 1

   * - run
     - markers after each iteration
     - iterations
     - time
   * - clean_3172969
     - 31,328, 4,961, 3,809, 86, 4, 4, 0
     - 7, no marker
     - 1 h 31 min
   * - release_da4e6e9
     - 31,433, 4,954, 3,627, 95, 17, 15, 15, 0
     - 8, no marker
     - 1 h 23 min

The ECO
-------

On the routed database the flow's own timing, with ``scan_en`` free as in
every stage of the flow, read setup +9.22 ps and hold +0.90 ps before the
ECO. Its threshold swaps took setup to +21.89 ps at SS, and no path needed
the clock-side swap of ``8ca7a1e``. The hold pass made 18 swaps and one
clock buffer was swapped for slew at the typical corner:

::

   eco: 0 setup misses below 3 ps
   eco: 20 hold slacks below 10 ps
   eco: g_dest[15].g_slice.u_dest.depth[5]$_SDFF_PN0_/SI hold slack 4.5 ps
   eco: 18 swaps at slow fast, SLVT share 19.8%
   worst slack max 21.89
   worst slack min 4.55

The hold path that stays under the 10 ps aim runs from the port
``scan_in[4]`` to the head of scan chain 4, through the hold buffer
``hold20159`` (``HB4xp67``) and the port buffer (``BUFx2``). Both are
already at the slowest threshold (R), so a swap cannot mend it; the ECO
stage does not add buffers, because it keeps every route. Its capturing
register is clocked 41 ps after the mean arrival at the fast corner (302.9
against 262.1 ps), against an input delay of 0 counted from the mean.
Global route's hold repair had ended with every hold slack at 15 ps or
more in the flow's timing (+15.01 ps worst); on the routed wires this path
read 4.5 ps.

The sign-off run of ``make signoff``
------------------------------------

::

   PASS  slack        39 of 39 items passed, 168 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 128 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst items of the slack check:

::

   setup/func/SS | 0.021889 ns (at least 0), u_admit.pass[46]$_SDFF_PN0_/QN to u_admit.s7_pruned_q$_SDFF_PN0_/D
   hold/func/FF | 0.010006 ns (at least 0), u_table.s5_cost[0]$_DFF_P_/QN to u_table.s4_sum_both_q[0]$_DFF_P_/D
   hold/shift/FF | 0.004817 ns (at least 0), scan_in[4] to g_dest[15].g_slice.u_dest.depth[5]$_SDFF_PN0_/SI

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - clean_3172969
     - release_da4e6e9
   * - setup, functional mode, SS / TT / FF
     - +5.2 / +137.4 / +153.4 ps
     - +21.9 / +137.4 / +153.4 ps
   * - hold, functional mode, SS / TT / FF
     - +25.3 / +15.6 / +10.0 ps
     - +28.3 / +18.7 / +10.0 ps
   * - hold, shift mode, SS / TT / FF
     - +21.7 / +15.6 / +10.0 ps
     - +24.8 / +16.4 / +4.8 ps
   * - setup, shift mode, SS
     - +4.42 ns
     - +4.38 ns
   * - worst ``fab_clk`` path, SS
     - +109.0 ps
     - +108.9 ps
   * - ``core_clk`` insertion min / mean / max, SS (own clock report)
     - 378.9 / 436.2 / 494.6 ps
     - 397.2 / 430.5 / 490.3 ps
   * - ``core_clk`` skew SS / TT / FF (own clock report)
     - 115.7 / 84.9 / 67.0 ps
     - 93.1 / 75.4 / 64.5 ps
   * - SRAM clock pins, SS (own clock report)
     - 361.0 to 506.3 ps
     - 421.5 to 456.3 ps
   * - port registers from their clock's mean, SS / TT / FF
     - 24.3 / 19.0 / 17.4 ps
     - 19.9 / 15.4 / 12.4 ps
   * - clock slew, TT
     - 59.0 ps
     - 59.3 ps
   * - hold buffers (``HB4xp67``), final
     - 4,575
     - 4,534
   * - placed cells, final
     - 77,909
     - 77,986
   * - cell area
     - 9,084 um2
     - 9,094 um2
   * - wire length
     - 592,207 um
     - 592,102 um
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - IR drop VDD / VSS
     - 1.95% / 1.81%
     - 1.95% / 1.82%
   * - power, workload
     - 93.7 mW
     - 93.8 mW
   * - SLVT share, synthesized / placed / final (own audit)
     - 26.3 / 19.2 / 20.2%
     - 26.3 / 19.2 / 19.8%

Setup at SS now meets the aim of about 20 ps that the chip's flat timing can
spend, and functional hold at FF stays at 10.0 ps. Shift mode hold at FF
falls to +4.8 ps on the one port path above, under the 10 ps aim; it is
listed as open in the README and the release notes.

Stage paths
-----------

``flow/stage_paths.tcl`` on the final layout with its SPEF, run by hand
through the flow's ``run`` target with a copy of the script that adds a
list of the ten worst endpoints (the stage queries match no register
without a source name, such as ``_130560_``):

.. list-table::
   :header-rows: 1

   * - stage, worst path at SS
     - clean_3172969
     - release_da4e6e9
   * - S2 bank read
     - +342.5 ps
     - +319.3 ps
   * - S5 slice check
     - +21.6 ps
     - +24.3 ps
   * - S6 admission loop
     - +35.4 ps
     - +21.9 ps
   * - slice counters
     - +37.0 ps
     - +33.6 ps
   * - worst endpoint of the design
     - +5.2 ps, ``u_admit.depth_limits[41]``
     - +21.9 ps, ``u_admit.s7_pruned_q``

In clean_3172969 the worst path ran from the S4 table fields
(``u_table.s4_fields_syndrome_q``) through the correction and the depth
limit subtraction into ``u_admit.depth_limits``, with its launch clock at
486.4 ps behind the S4 data gate and its capture clock at 394.5 ps behind
the S5 gate. The S4 data gate has no delay buffer of its own, so the
balance leaves it late, and on the new layout the same path still has its
clocks 89 ps apart (486.7 and 397.3 ps). It reads +32.8 ps because both
clocks now come through ``clkbuf_1_0_0_core_clk_pin_tree``, which raises
the clock reconvergence pessimism removed from it from 13.6 to 31.9 ps, and
its data path is 7 ps shorter. That the two gates now share that half of the
tree is an outcome of this tree build, not something the flow aims at. The loop's slack is now shared between the S5 slice check (+24.3 ps) and the
S6 admission loop (+21.9 ps), which the skew between their gates trades
against each other. No RTL change was needed for the aim.

The release run
---------------

After ``make signoff``, which records its figures in the work area's
``runs/signoff.csv``, that file was restored to the commit's copy, which
holds the figures of clean_3172969, and the release run was made on the
same build:

::

   git checkout runs/signoff.csv runs/mca_final.png
   signoff run signoff/mca.toml --release -j 12

It ran from 05:36 to 05:52 by the machine's clock:

::

   PASS  slack        39 of 39 items passed, 181 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 98 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check's items, each the figure of this run against the one
recorded by clean_3172969:

::

   setup_slack_ns: 0.021889, recorded as 0.005241 (within 0.02)
   hold_slack_ns: 0.004817, recorded as 0.010021 (within 0.02)
   cell_area_um2: 9094.1, recorded as 9084.4 (within 182)
   wire_length_um: 5.921e+05, recorded as 5.9221e+05 (within 1.18e+04)
   power_mw: 93.79, recorded as 93.651 (within 1.87)

The other twelve figures (bench, areas, cells, endpoints, exceptions, the
period and the maximum delays) equal the recorded ones. After the release
run, the figures that ``make signoff`` recorded were committed to
``runs/signoff.csv``.

The missed hold aim of shift mode is not a sign-off failure, so no
sign-off key covers it; it stands in ``signoff/pending`` as a row of the
project's own (``mca-aim:hold_shift_ff``), which sign-off reads but does not
judge. A second ``signoff run --release -j 12`` on the same build, from
06:23 to 06:38, with that row in the file, gave the same verdict, SIGNOFF
PASS with 30 passed and the record check's same 19 items.

Own checks and views
--------------------

Every own check passed on the final layout: the cell audit of every stage
and of the final netlist (every instance on the approved list), the
four-state reset simulation (60 passed, 0 failed, with plain and with
strict clock gates), the scan shift simulation of the final netlist and
the chain check (eight chains of 849 to 850 flip-flops, 0 wrong samples),
the clock gating check (6,617 of 6,808 behind 191 gates), the clock report
at three corners and on its bad input, which failed as it must, and the
floorplan check (1,672,255 wire and via shapes clear of the keep-out, 459
pins).

::

   clock        sinks    min ps   mean ps    max ps   skew ps   slew ps     ports    port ps
   core_clk      6693     397.2     430.5     490.3      93.1      65.9       358      +19.9
   fab_clk        115     412.9     425.0     429.4      16.5      19.0        85      -12.1

The views were written and every view check passed on them, and each
check failed on its damaged copy:

::

   abstract: PASS: 461 pins and the size match the final DEF, and the 459 signal pins follow the notes' edges, layers and order
   timing_model: out_valid       clock_to_output latest out_valid rise into 5 fF: model   748.3 ps, block   735.9 ps; largest difference +12.4 ps over 2 arcs
   timing_model: PASS: slow corner, every port has its arcs or a reason, the four arcs are within 3% (at least 5 ps) of the block
   timing_model: PASS: typical corner, every port has its arcs or a reason, the four arcs are within 3% (at least 5 ps) of the block
   timing_model: PASS: fast corner, every port has its arcs or a reason, the four arcs are within 3% (at least 5 ps) of the block
   netlist: PASS: the netlist holds the database's 78004 instances that are not physical-only, all on the approved list

``make signoff`` took 3 h 7 min, from 02:28 to 05:36 by the machine's
clock. The steps after the sign-off run merged the GDS four more times from the
same final DEF, because the stage targets decide by file
dates (see the README); the final database and DEF were not rewritten.
