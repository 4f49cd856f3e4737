mca releases
============

Release 1.1
-----------

Release 1.1 is release 1.0 with five changes, laid out afresh in one run
from a patched copy of the RTL and testbench. Ports, register map,
pipeline, latency and pin order are those of release 1.0.

- A write that clears a ``DROP[i]`` counter or ``CORR_COUNT`` at the edge
  where the counter increments leaves that edge's increment in the
  counter, where release 1.0 cleared it to zero.
- A pool read decides at acceptance whether its entry is free, counting a
  read of the same entry ahead of it. In release 1.0 a second read of one
  entry that waited behind pool writes, while the entry was freed and
  allocated again, returned the new packet's data and freed its entry.
- After a core reset the core half of the configuration bridge serves
  nothing until it has seen the fabric domain's view of the reset rise and
  fall with the request low. In release 1.0 it could serve a request that
  the slave had already ended with ERROR, which left a register written,
  loaded the cleared staging registers into a group, and put later answers
  one request out of step.
- The keep-out is measured from the block's outline. Release 1.0 measured
  it from the core area, so it sat 0.432 um east and south of the required
  place (x 79.218 to 99.252 um, y 85.32 to 105.57 um).
- The three-input-leg rule of the cell list is applied by function to every
  compound inverting cell, so ``A2O1A1O1Ixp25`` is off the list.

The interface document, sections Pool link, AHB-Lite slave, Where requests
meet and Resets, gives the rules, and the integration notes, section
Keep-out, give the keep-out's coordinates.

Status
~~~~~~

Release 1.1 is commit ``49f72b1``. Its layout is run full_b9801b1's, built by ``make signoff``
at the pinned 12 threads in one work area, each run restarting at the first
stage whose inputs changed. Run full_bc41601 made the clock tree with the
tree stage's leaf split, the routes without overflow or router marker and
no hand edit, and the ECO; its sign-off failed on setup at SS by 6.0 ps on
``in_valid`` to the enable of the S0 clock gate (``runs/full_bc41601.rst``).
Run full_b9801b1 made the ECO and the final stage again on the same routes,
with the ECO allowed to take that gate to LVT, and its sign-off gave
SIGNOFF PASS with 29 checks passed (``runs/full_b9801b1.rst``).
``signoff run signoff/mca.toml --release -j 12`` on that build at commit
``49f72b1`` gave SIGNOFF PASS with 30 checks passed
(``runs/release_49f72b1.rst``). Earlier layouts of release 1.1
failed on a long data net's slew and a far port register's clock (run
full_fc54159), then on two far sinks of gated clock leaves (run
full_1c1067d). Run clean_de596b3 rebuilt the layout from an empty work
area, with ``make signoff`` of a fresh clone of commit ``de596b3``, and
gave SIGNOFF PASS with the same recorded figures
(``runs/clean_de596b3.rst``). Release 1.0 is rebuilt from a checkout of
``da4e6e9``.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (release_da4e6e9)
     - release 1.1 (full_b9801b1)
   * - setup slack, func SS / TT / FF
     - +21.9 / +137.4 / +153.4 ps
     - +21.9 / +137.3 / +153.4 ps
   * - hold slack, func SS / TT / FF
     - +28.3 / +18.7 / +10.0 ps
     - +30.8 / +19.7 / +9.3 ps
   * - hold slack, shift SS / TT / FF
     - +24.8 / +16.4 / +4.8 ps
     - +30.8 / +19.7 / +9.3 ps
   * - clock slew TT, worst port register spread SS
     - 59.3 ps, 19.9 ps
     - 30.3 ps, 40.4 ps
   * - placed cells, cell area
     - 77,986, 9,094.1 um2
     - 78,138, 9,082.3 um2
   * - wire length
     - 592,102 um
     - 597,123 um
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - IR drop VDD, power (estimates)
     - 1.95%, 93.8 mW
     - 1.95%, 94.0 mW
   * - bench runs, coverage, mutants
     - 11 runs, 100% / 100%, 100% / 95%
     - 12 runs, 100% / 100%, 100% / 100%

Fixed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

- The timing models close their ``area`` line with a semicolon, and the
  model check parses each model strictly.
- The scan shift simulation, the floorplan check and the cell audit each
  have a fault on a damaged file of the finished layout (``--release``
  runs only).
- Each stage of the flow runs when the content of its inputs changes.
- The scan trace fails when the flow's chain report can't be read, and the
  clock report's bad-input check requires the reason it must fail for.
- The floorplan check fails on a keep-out measured from the core
  (``tests/cases/keepout_core_reference.tcl``, in CI).

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +9.3 ps in both modes, under the project's 10 ps aim
  (``hold_ff`` in ``signoff/pending``): the ECO's swap of the S0 clock gate
  to LVT, which mended setup on its enable, clocks the S0 registers
  earlier.
- Release 1.1's layout was checked for DRC on sign-off's default draw and
  on seeds 2 to 7, 202 of the 368 windows, with 0 violations
  (``runs/full_b9801b1_drc_windows.txt``).
- The README's open items list the limits of the new directed tests, the
  assumptions behind the bridge's closing after a core reset, and the
  longest times of the interface that were derived rather than measured.
- The weaknesses of release 1.0 below that are not listed as fixed above
  still hold.


ECO 1 on release 1.0's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change was made first as an ECO on the routed database of
release 1.0 (run eco1_eacba87 of commit ``eacba87``, record
``runs/eco1_eacba87.rst``). Its sign-off gave SIGNOFF FAIL on two of its
own goals (functional hold at FF +9.29 ps against +10 ps, and 1,136 nets
routed again where the patch changed 251), so it was not released. The
four later changes move the keep-out and change the cell list, which an
ECO on that layout can't carry, so release 1.1 is a new layout. The ECO
stage's scripts stay in ``eco/`` and run at commit ``c94dd2a``. On that
layout the whole sign-off run and DRC seeds 2 to 7 found 0 violations,
and through seed 6 they drew 197 of the die's 368 windows
(``runs/eco1_drc_windows.txt``).

Release 1.0
-----------

Release 1.0 hands ``mca``, the multicast admission stage of one ingress
pipe, to chip integration as a routed hard block on ASAP7 with 18 SRAM
macros, closed at 1.0 GHz at the slow corner on the approved cell list.

Commit and run
~~~~~~~~~~~~~~

The release is the design and flow of commit ``da4e6e9``. Run
release_da4e6e9 built it from a clean checkout of that commit with
``make signoff`` at the pinned 12 threads, with no hand edit, and then ran
``signoff run signoff/mca.toml --release -j 12`` on that build, without
``--record``. Before it, the work area's ``runs/signoff.csv``, which
``make signoff`` had just written, was restored to the commit's copy, which
holds the figures of run clean_3172969, so that the record check compared
the release run with the run before it. The release run gave SIGNOFF PASS with 30 checks
passed, among them the lock check, the die-area goal, the seven faults and
the record check, with nothing pending (the release commit's
``signoff/pending`` was empty; the row of the project's own listed below was
added after it, and a second release run with that row gave the same
verdict). Its record is
``runs/release_da4e6e9.rst``.

The commits after ``da4e6e9`` add the run's records, its figures in
``runs/signoff.csv``, the layout picture, the row in ``signoff/pending``
and the documents, these notes among them. They change no input of the flow, so ``make signoff`` of any
of them builds the same layout at 12 threads.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - where
   * - RTL
     - ``rtl/``, top ``mca``, ``NUM_DEST`` = 48
   * - constraints
     - ``constraints/mca_func.sdc`` (functional mode, ``core_clk`` 1.0 GHz,
       ``fab_clk`` 500 MHz) and ``constraints/mca_shift.sdc`` (scan shift at
       100 MHz), each exception with its reason in the file
   * - cell list and audit
     - ``scripts/cell_list.tcl`` writes the approved list from the kit's
       Liberty files, ``scripts/audit_cells.tcl`` audits each stage's
       database and the final netlist against it
   * - flow
     - ``flow/`` (settings, floorplan, pin order, power grid, scan swap and
       stitch, clock tree hooks, ECO), driven by ``Makefile`` and
       ``flow/flow.mk``
   * - pin order
     - the integration notes, section Pin order; ``flow/pins.tcl`` places
       exactly that order
   * - sign-off configuration
     - ``signoff/mca.toml`` with the specification's limits in
       ``signoff/mca.limits.toml``
   * - records
     - ``runs/`` (the run table, each run's record, ``runs/signoff.csv``,
       the layout picture)

The hand-off set is built, not committed. ``make signoff`` writes the
routed database (``6_final.odb``), the GDS (``6_final.gds``), the final
netlist (``6_final.v``) and its parasitics (``6_final.spef``) to
``build/flow/results/asap7/mca/base/``, and ``make views`` (part of
``make signoff``) copies or writes the views to ``build/views``: ``mca.gds``,
``mca.lef``, ``mca.v``, ``mca.spef``, ``mca_slow.lib``,
``mca_typical.lib``, ``mca_fast.lib``, ``mca_func.sdc`` and
``mca_shift.sdc``. The integration notes, section Views, give for each view
the stage and corner that made it, its use and what was and was not checked
on it; their sections Clocks and Power give the clock insertion, skew and
the supply.

Figures
~~~~~~~

The figures are those of the README's targets table, all from run
release_da4e6e9 unless the entry names another run. Sign-off's own figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - target
     - requirement
     - measured
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - setup slack +21.9 ps at SS, +137.4 ps at TT, +153.4 ps at FF; hold +28.3 ps at SS, +18.7 ps at TT, +10.0 ps at FF (sign-off, run release_da4e6e9)
   * - fabric clock
     - 500 MHz
     - worst fab_clk path +108.9 ps at SS (``fab_rst_n`` to ``ahb_hreadyout``, bounded by its maximum delay) (sign-off, run release_da4e6e9)
   * - scan shift clock
     - 100 MHz
     - setup +4.38 ns at SS; hold +4.8 ps at FF (from the port ``scan_in[4]``, under the 10 ps aim, see the open items), +16.4 ps at TT, +24.8 ps at SS; output hold passes (sign-off, run release_da4e6e9)
   * - uncertainty, port budgets, derates
     - as specified
     - sdc, constrained and exceptions pass (sign-off, run release_da4e6e9)
   * - throughput
     - 1000 Mpps (893 Mpps + 12%)
     - 1000 Mpps (bench ``test=workload``, run release_da4e6e9)
   * - latency
     - at most 12 cycles
     - 9 cycles (every bench run, run release_da4e6e9)
   * - counters
     - charge and return in one cycle, every check sees earlier admissions
     - bench ``test=loop`` and ``test=extremes`` pass (run release_da4e6e9)
   * - cell list
     - no instance off the approved list, fill and taps included
     - audit passes on the synthesized, placed, clock-tree, global-route, routed and final databases and the final netlist (own check, run release_da4e6e9)
   * - SLVT share
     - at most 28%
     - 26.3% synthesized, 19.2% placed, 19.8% final (own check, run release_da4e6e9)
   * - placed cells
     - about 48,000
     - 77,986 in the final layout at ``NUM_DEST`` = 48, the bottom of the accepted range; the plan records the corrected size (sign-off, run release_da4e6e9)
   * - utilization
     - 52% at RTL freeze
     - 52.0% placed (run full_8954610); 52.3% placed and 54.9% final with this flow (run full_8954610; placement report and sign-off, run release_da4e6e9)
   * - outline
     - 1.4 to 1
     - core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) (sign-off, run release_da4e6e9)
   * - keep-out
     - no cells, no M1 to M7 shapes
     - clear of cells and of 1,672,255 wire and via shapes (own check, run release_da4e6e9)
   * - pins
     - per edge, in the integration notes' order
     - check passes, 459 signal pins (own check, run release_da4e6e9)
   * - signal layers
     - M1 to M7
     - no net above M7; global route without overflow; no router marker after detailed routing, no hand edit (sign-off, run release_da4e6e9)
   * - DRC, LVS
     - kit deck; no class beyond a stock block's
     - drc 0 violations; lvs passes (metal traced to cell pins, no LVS deck in the kit) (sign-off, run release_da4e6e9)
   * - IR drop
     - at most 3% per rail
     - 1.95% (13.7 mV) on VDD, 1.82% on VSS (sign-off, run release_da4e6e9)
   * - power
     - workload activity
     - 93.8 mW (estimate, typical-only SRAM views) (sign-off, run release_da4e6e9)
   * - clock tree
     - port registers within 50 ps of the mean, clock slew within the kit's 60 ps
     - port registers within 19.9 ps (SS), 15.4 ps (TT), 12.4 ps (FF) of the mean; clock slew 59.3 ps at TT; ``core_clk`` insertion 430.5 ps mean, 93.1 ps skew at SS (115.7 ps in clean_3172969), SRAM clock pins within 34.8 ps of each other; ``fab_clk`` 425.0 ps and 16.5 ps (every corner in the integration notes) (sign-off and own clock report, run release_da4e6e9)
   * - no unknown control output after reset
     - four-state simulation
     - 60 passed, 0 failed (own check, run release_da4e6e9)
   * - clock gating
     - throughout
     - 6,617 of 6,808 flip-flops and latches behind 191 clock gates (97.2%); the other 191 are in registers of one or two bits, in eight counters and pointers that traffic writes on most cycles, and the 64 sticky dequeue error bits; the check passes (own check, run release_da4e6e9)
   * - full scan
     - 8 chains within 5%
     - 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist (own checks, run release_da4e6e9)
   * - equivalence
     - final netlist against synthesis and RTL
     - equiv and rtl pass (sign-off, run release_da4e6e9)
   * - coverage
     - 90% of lines and branches
     - 100% (556 of 556) and 100% (183 of 183) (sign-off, run release_da4e6e9)
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 100% and 95%, one survivor, listed below (sign-off, run release_da4e6e9)

Checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the release run and of ``make signoff`` ran on the layout
of release_da4e6e9:

- ``signoff run signoff/mca.toml --release``: SIGNOFF PASS, 30 passed, with nothing
  pending; its record check compared 17 figures with the copy of
  clean_3172969 and found each within its band (setup 0.021889 ns against
  0.005241 recorded, hold 0.004817 ns against 0.010021, both within
  0.02 ns);
- the whole ``signoff run`` of ``make signoff``, with ``--record``:
  SIGNOFF PASS, 29 passed, the lock check, the die-area goal (35,492 um2,
  within 35,400 to 35,500) and the seven faults of the review findings
  among them;
- the own checks (``make own-checks``): the cell audit of every stage and
  of the final netlist, the four-state reset simulation (60 passed, 0
  failed), the scan shift simulation of the final netlist and the chain
  check (eight chains of 849 to 850 flip-flops), the clock gating check,
  the clock report at three corners and on its bad input, and the
  floorplan check; all passed;
- the view checks (``make view-checks``) on the views just written: the
  abstract against the final DEF and the pin order, each corner's timing
  model against the block's own timing, and the final netlist against the
  final database and the approved list; all passed, and each failed on its
  damaged copy (``make view-checks-bad``).

What the checks leave out is listed under each view in the integration
notes, section Views, and below.

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold in scan shift mode at the fast corner is +4.8 ps on one port path,
  ``scan_in[4]`` to the head of scan chain 4, under the 10 ps that the
  block keeps on every other path. Sign-off passes it; the aim is not met.
  The ECO cannot mend it by threshold swaps, and no buffer was added. It
  stands in ``signoff/pending`` as a row of the project's own, which
  sign-off does not judge; a release run with the row in place gave the
  same verdict.
- Placed cells: 77,986 in the final layout against the mission's "about
  48,000", at ``NUM_DEST`` = 48, the bottom of the accepted range. The plan
  records the corrected size.
- The ``core_clk`` tree has 93.1 ps of skew at SS. 74 late clock gates
  without delay buffers of their own are left unbalanced. Setup at SS is
  +21.9 ps, on the S6 admission loop.
- The clock slew at the typical corner is 59.3 ps against the kit's 60 ps,
  after one clock buffer swap by the ECO.
- The ECO stage mends timing by threshold swaps only; it cannot add, resize
  or move cells, nor mend router markers.
- The layout is made at 12 threads only; another thread count routes
  differently and has not been built.
- The timing models have one table per arc, from the latest path, so the
  chip's hold checks on the block's outputs read them late; their
  clock-to-output arcs are 5.8 to 13.2 ps later than the block's own
  timing, because the output load is added to the extracted wire. They
  have no scan arcs and there is no shift mode model. The abstract
  obstructs M1 to M9 over the whole die. The models' ``area`` line has no
  closing semicolon. The SPEF, the GDS and the constraint files have no
  view check.
- Power (93.8 mW) and IR drop (1.95% on VDD) rest on typical-only SRAM
  views and are estimates.
- LVS: the kit has no LVS deck; sign-off traced the GDS's metal and vias to
  the cells' pins, and extracted no device. The SRAMs are black boxes.
- The equivalence checks compare with ``scan_en`` at 0, and 143 of 21,853
  compare points of the RTL check rest on random cycles.
- One control mutant survives (``u_table.s1_read_q`` stuck at 1); a formal
  check of the table unit shows no difference where ``mca`` samples its
  outputs.
- Two review findings (R4, S5) have no fault that a check here catches,
  and the scan shift, floorplan and cell audit checks have no fault,
  because they need a built layout.
- The flow's stage targets decide by file dates; in this run the GDS was
  merged again after the sign-off run, from the same final DEF.
- No flat timing of a chip with this block has been run, and no top level
  has read the views.

The README's targets table and open items give most of these with their
figures and causes; the LVS, equivalence and power entries come from the
notes that the release run printed.
