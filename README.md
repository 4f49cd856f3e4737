# mca

`mca` is the multicast admission stage of one ingress pipe of a 9.6 Tb/s VOQ
fabric switch. For each descriptor it looks up the replication group in eight
banks of SRAM, checks every destination of the group against its credit and
queue depth, prunes the overloaded destinations, keeps a pruned bitmap in a
128-entry pool for the replication engine, charges the admitted destinations
and forwards the descriptor, one per cycle at 1.0 GHz. It is written in
SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts, on a
restricted, yield-approved cell list, with 18 SRAM macros.

![final layout](runs/mca_final.png)

## Release 1.1

Release 1.1 is release 1.0 with five changes, laid out afresh in one
run from a patched copy of the RTL and testbench:

- A write that clears a `DROP[i]` counter or `CORR_COUNT` at the edge where
  the counter increments leaves that edge's increment in the counter
  (ECO 1).
- A pool read decides at acceptance whether its entry is free, counting a
  read of the same entry ahead of it, so a second read of one entry that
  waits behind pool writes returns an error and frees nothing.
- After a core reset the core half of the configuration bridge serves
  nothing until it has seen the fabric domain's view of the reset rise and
  fall with the request low, so no access that the slave ended with ERROR
  is carried out late.
- The keep-out is measured from the block's outline, as the requirements
  give it, in the flow and in the floorplan check.
- The approved cell list applies the three-input-leg rule by function to
  every compound inverting cell, which removes `A2O1A1O1Ixp25` in all
  three threshold flavours.

Release 1.0's RTL and testbench in `rtl/` and `tb/` stay locked. Each
change to them is a patch in `eco/`, and `make source` applies the patches
in name order to a copy in `build/src`, which the flow, the bench and
sign-off read. The design review lists the changes as findings T1 to T5,
each with the test and the fault that covers it.

Release 1.1 is commit `49f72b1`. Its layout is run full_b9801b1's,
built by `make signoff` at the default 12 threads in one work area, where
each run restarts at the first stage whose inputs changed:

- run full_bc41601 ([runs/full_bc41601.rst](runs/full_bc41601.rst)) made
  the clock tree with the tree stage's leaf split (commit `798b0c8`), the
  global and the detailed routes (no overflow, no router marker, no hand
  edit) and the ECO. Sign-off failed on one path, setup at SS by 6.0 ps on
  `in_valid` to the enable of the S0 clock gate, and asked for the clock
  slew row to be removed from `signoff/pending`: the worst register clock
  pin now reads 30.3 ps at TT against 60.
- run full_b9801b1 ([runs/full_b9801b1.rst](runs/full_b9801b1.rst)) made
  the ECO and the final stage again on the same routes, with commit
  `a795263`, which lets the ECO take a clock gate whose enable misses
  setup to a faster threshold (here the S0 gate, from RVT to LVT).
  `signoff run signoff/mca.toml` gave **SIGNOFF PASS** with 29 checks
  passed; the own checks, the views and the view checks ran on it.
- `signoff run signoff/mca.toml --release -j 12` on that build at commit
  `49f72b1` gave **SIGNOFF PASS** with 30 checks passed (run
  release_49f72b1, [runs/release_49f72b1.rst](runs/release_49f72b1.rst)).

Earlier layouts of release 1.1 failed on a long data net's slew and a far
port register's clock (run full_fc54159), then on two far sinks of gated
clock leaves (run full_1c1067d); their records say what was changed for
each. The picture above and the targets table are run full_b9801b1's.

Run clean_de596b3 ([runs/clean_de596b3.rst](runs/clean_de596b3.rst))
rebuilt the layout from an empty work area on a new machine, with `make
signoff` of a fresh clone of commit `de596b3` (3 h 49 min). The router
went through the same counts to the same wire and vias, the ECO made the
same swaps, and sign-off gave **SIGNOFF PASS** with 28 checks passed (the
lock check does not apply in that folder) and wrote the same figures to
`runs/signoff.csv`; the own checks, views and view checks passed. The
later commits change no input of a flow stage, so `make final` at commit
`6d61572` kept every stage of that build.

## Release 1.0

Release 1.0 is commit `da4e6e9`. Run release_da4e6e9 built it from a
clean checkout of that commit with `make signoff` at the default of 12
threads, with no hand edit, and `signoff run signoff/mca.toml --release`
on that build gave **SIGNOFF PASS** with 30 checks passed. Its record is
[runs/release_da4e6e9.rst](runs/release_da4e6e9.rst) and its notes are in
the release notes. To rebuild it, check out `da4e6e9` and run
`make signoff`.

ECO 1 was first made as an ECO on release 1.0's routed database (run
eco1_eacba87, [runs/eco1_eacba87.rst](runs/eco1_eacba87.rst)). It missed
two of its own goals and was not released. The four later repairs change
the floorplan and the cell list, so release 1.1 is a new layout, and the
ECO stage's scripts (`eco/eco.mk`, `eco/changed_registers.sh`,
`eco/cones.tcl`, `eco/patch.tcl`, `eco/route.tcl`, `eco/route_again.txt`,
`eco/area_image.tcl` and `signoff/mca_eco1.toml`) are no longer part of
the build or of CI. They run at commit `c94dd2a`, where `make eco1` and
`make eco-signoff` make that layout.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +21.9 ps at SS (`u_table.s4_fields_syndrome_q[5]` to `u_admit.depth_limits[29]`; `in_valid` to the S0 clock gate's enable +29.6 ps), +137.3 ps at TT, +153.4 ps at FF; hold +30.8 ps at SS, +19.7 ps at TT, +9.3 ps at FF (under the 10 ps aim, see the open items) | sign-off, run full_b9801b1 |
| fabric clock | 500 MHz | worst fab_clk path +108.8 ps at SS (`fab_rst_n` to `ahb_hreadyout`, bounded by its maximum delay) | sign-off, run full_b9801b1 |
| scan shift clock | 100 MHz | setup +4.34 ns at SS; hold +9.3 ps at FF on a functional path, +19.7 ps at TT, +30.8 ps at SS; output hold passes | sign-off, run full_b9801b1 |
| uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sign-off, run full_b9801b1 |
| throughput | 1000 Mpps (893 Mpps + 12%) | 1000 Mpps | bench `test=workload`, run full_b9801b1 |
| latency | at most 12 cycles | 9 cycles | every bench run, run full_b9801b1 |
| counters | charge and return in one cycle, every check sees earlier admissions | bench `test=loop` and `test=extremes` pass | run full_b9801b1 |
| cell list | no instance off the approved list, fill and taps included; no AOI or OAI cell with a three-input leg | the leg rule applied by function removes `A2O1A1O1Ixp25`; the audit passes on the synthesized, placed, clock-tree, global-route, ECO, routed and final databases and the final netlist | own check, run full_b9801b1 |
| SLVT share | at most 28% | 25.9% synthesized, 18.7% placed, 19.1% final | own check, run full_b9801b1 |
| placed cells | about 48,000 | 78,138 in the final layout at `NUM_DEST` = 48, the bottom of the accepted range; the plan records the corrected size | sign-off, run full_b9801b1 |
| utilization | 52% at RTL freeze | 52.0% placed (run full_8954610); 52.1% placed (run full_fc54159, kept since) and 54.9% final | run full_8954610; placement report, run full_fc54159; sign-off, run full_b9801b1 |
| outline | 1.4 to 1 | core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) | sign-off, run full_b9801b1 |
| keep-out | 20 x 20 um centered 40% in from the west edge and 60% up from the south edge; no cells, no M1 to M7 shapes | measured from the die: blocked x 78.786 to 98.820 um, y 85.860 to 106.110 um (run full_fc54159's floorplan, kept since), over the required x 78.819 to 98.819 um, y 85.904 to 105.904 um; clear of cells and of 1,686,658 wire and via shapes | own check, run full_b9801b1 |
| pins | per edge, in the integration notes' order | check passes, 459 signal pins | own check, run full_b9801b1 |
| signal layers | M1 to M7 | no net above M7; global route without overflow after 20 extra rounds; no router marker after detailed routing, no hand edit | sign-off, run full_b9801b1 |
| DRC, LVS | kit deck; no class beyond a stock block's | drc 0 violations on the default draw of 74 windows and with seeds 2 to 7, 202 of 368 windows; lvs passes (metal traced to cell pins, no LVS deck in the kit) | sign-off, run full_b9801b1 and seed runs |
| IR drop | at most 3% per rail | 1.95% (13.7 mV), worst rail | sign-off, run full_b9801b1 |
| power | workload activity | 94.0 mW (estimate, typical-only SRAM views) | sign-off, run full_b9801b1 |
| clock tree | port registers within 50 ps of the mean, clock slew within the kit's 60 ps | port registers within 40.4 ps of the mean (SS, `u_in.s0_info[15]`); clock slew at most 30.3 ps at TT. `core_clk` insertion 444.6 ps mean, 117.6 ps skew at SS; `fab_clk` 447.4 ps mean | sign-off and clock report, run full_b9801b1 |
| data slew | at most 320 ps | worst 282.4 ps at SS (`_120891_/A`) | sign-off, run full_b9801b1 |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | own check, run full_b9801b1 |
| clock gating | throughout | 6,617 of 6,814 flip-flops and latches behind 191 clock gates (97.1%); the other 197 are in registers of one to seven bits that traffic writes on most cycles, the pool's request pointers, and the 64 sticky dequeue error bits; the check passes | own check, run full_b9801b1 |
| full scan | 8 chains within 5% | 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist | own checks, run full_b9801b1 |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | sign-off, run full_b9801b1 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, run full_b9801b1 |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off, run full_b9801b1 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, `jq` and
`tclsh`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run` of lock, design, bench, coverage and mutants on the patched copy, the four-state reset simulation, the AHB-Lite wait-state simulation, then the flow through placement with the placed-design check, the floorplan check (and on the keep-out measured from the core, `tests/cases/keepout_core_reference.tcl`, which must fail), the scan chain check, the clock gating check (`make check-gating`, which also runs it on a damaged copy that must fail), the routing repair on a malformed router report (`make route-repair-bad`), which must fail, the stamp script on a missing input (`make stamp-bad`), which must fail, the cell audit and `signoff run --early` on the placed database |
| `make source` | the patched copy of the RTL and testbench in `build/src`, from `rtl/`, `tb/` and the patches in `eco/` (every target that reads the design makes it first) |
| `make bench` | every bench run in Verilator on the patched copy, quickly (`build/src/tb/run.sh`) |
| `signoff run signoff/mca.toml --only faults` | plants each `[[fault]]` in a copy of the project and requires the bench run named in the design review to fail. Each patch in `tests/faults/` and `eco/faults/` undoes the fix of one review finding in the patched copy. It took 9 minutes at `-j 2` on commit `35661dd` (10 faults; the 3 that damage files of the finished layout run only at a release) and is not part of `make function` or CI |
| `make xreset` | the four-state reset simulation in Icarus (`tests/xreset.sh`; `--bad` applies a deliberate bug and must fail) |
| `make ahb-timing` | the AHB-Lite wait-state simulation in Verilator (`tests/ahb_timing.sh`): every access of 64 seeds against the interface's bounds and responses, at random clock phases and periods, with random resets and random synchronizer outcomes; then the same on a copy of the slave with one more wait state (`--bad`, `tests/cases/ahb_timing_extra_wait.patch`), which must fail |
| `make mutant-proof` | the formal check of the surviving mutant at the table unit in SymbiYosys (`tests/formal/table_read_mutant.sh`; `--ports` compares every port in every cycle and finds the difference, `--bad` runs the stuck-at-0 mutant, which must fail) |
| `make place` | synthesis, floorplan and placement under `build/flow`, with reports, stage paths and a layout picture |
| `make check-floorplan`, `make check-scan`, `make check-gating`, `make audit`, `make early` | the own checks of the placed design and the early sign-off run |
| `make final` | clock tree, routing, fill, the timing ECO, the routing repair (opt-in), the final database and the GDS |
| `make signoff` | everything from a clean checkout: the patched copy, the layout to GDS, the bump feed points and the whole `signoff run signoff/mca.toml` with `--record`, then `make own-checks`, `make views`, the view checks with their bad inputs and the layout picture. It builds at 12 threads, the count at which the released layouts were made, unless `FLOW_THREADS` is given (run clean_de596b3 took 3 h 49 min in all, 1 h 38 min of it in detailed routing, with up to 30.2 GB) |
| `signoff run signoff/mca.toml --release -j 12` | after `make signoff`, the release bars on the same build; restore `runs/signoff.csv` first (`git checkout runs/signoff.csv`), since `make signoff` records into it, so that the record check compares with the committed figures (15 minutes in release_da4e6e9) |
| `make own-checks` | on the finished layout: the cell audit of every stage, the four-state simulation, the scan shift simulation of the final netlist (`tests/scan_shift.sh`), the scan chain check, the clock gating check, the clock report at three corners and on its bad input, the core reset pulse check (`scripts/check_reset_pulse.tcl`: a 200 ps low pulse on `core_rst_n`, carried through the buffers at SS with the derates, against the minimum pulse width of each synchronizer reset pin; and a 30 ps pulse, which must fail), and the floorplan check |
| `make clock-report` | latency, skew, slew and port-register spread of each clock, one corner a run (`CLOCK_DB`, `CLOCK_SPEF` pick a later database) |
| `make views` | the hand-off views in `build/views`, described in the integration notes |
| `make view-checks`, `make view-checks-bad` | the abstract against the final DEF and the pin order, each corner's timing model against the block's own timing with its parasitics, and the final netlist against the final database and the approved list; then each check on a damaged copy, where it must fail |
| `make picture-final` | the routed layout picture in `runs/` |
| `make eco` | on the routed database, the timing ECO: setup repair by threshold-voltage swaps alone, which keep every cell's layout and route (`flow/eco.tcl` finds them, `flow/eco_apply.tcl` makes them, `flow/eco_close.tcl` closes slew, setup and hold margins), then the routing repair at the detailed router's markers (`flow/route_repair.tcl`: a cell at each marker moves two sites aside, every other net is held as fixed wiring, and the nets at and near the marker are routed again; the result is kept only if the markers fall; it runs only with `ROUTE_REPAIR=1`, since on this design it left 21 new markers that the router did not see) |
| `make stage-paths-final` | the worst path of each critical stage (S2, S5, S6, slice counters) on the final layout with its parasitics |

`build/` is a work folder and is not committed. `.ci/run` on a fresh
clone of commit `993ed81` with an empty `HOME` passed in 35 minutes, with
nothing else running; the commit after it changes only this line.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification), the interface, the design review table and the integration notes |
| `rtl/` | the RTL of release 1.0, one module per file, top `mca` |
| `tb/` | the reference model, the testbench and the model of the pool SRAM, as released in 1.0 |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, pin order, power grid, scan swap, reports |
| `scripts/` | the approved cell list and its audit, the floorplan check |
| `eco/` | the patches of the changes since release 1.0 (`rtl.patch`, `rtl_bridge.patch`, `rtl_pool.patch`, `tb.patch`, `tb_repairs.patch`), the faults that undo them (`eco/faults/`), and the scripts of the ECO stage on release 1.0's layout, which run at commit `c94dd2a` |
| `signoff/` | the sign-off configuration (`mca.toml`), that of ECO 1 on release 1.0's layout (`mca_eco1.toml`, run at commit `c94dd2a`), the specification's limits, the bump feed points and the pending list |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
| `runs/` | the table of runs, their records and the layout picture |

## Open items and known weaknesses

- Setup at SS on `in_valid` to the enable of the S0 clock gate missed by
  6.0 ps in run full_bc41601, with every data cell of the path already
  SLVT. The ECO now takes a clock gate at the end of such a path one
  threshold faster (commit `a795263`), and in run full_b9801b1 it took the
  S0 gate from RVT to LVT: sign-off reads the path at +29.6 ps. The ECO
  itself read +45.5 ps after the swap there, because the register from
  whose clock pin its port delays counted was behind the swapped gate and
  moved with it. Since commit `e102bb0` the ECO reads the constraints
  again after each swap in the clock network; on the same routed database
  it reads +30.0 ps, makes the same eight swaps and gives the same layout
  (run eco_e102bb0, [runs/eco_e102bb0.rst](runs/eco_e102bb0.rst)). The ECO
  still picks its reference with the slow and fast corners loaded, where
  sign-off picks one a corner, so its port-path slacks can differ from
  sign-off's by the spread between the two registers. The faster
  gate clocks the S0 registers earlier: the port register
  `u_in.s0_info[15]` is 40.4 ps before its clock's mean at SS (limit 50),
  and hold at FF fell to +9.3 ps (below). The path is thin because it
  crosses the die twice: on run full_1c1067d's global-route database the
  enable logic sat near x = 134 to 167 um, by the other inputs of the
  gate's enable, while the port is at the west edge and the gate at
  x = 20 um.
- The directed tests of release 1.1's repairs (`eco/tb_repairs.patch`)
  have known limits. The pool test (in `test=prune`) requires that the
  entry is handed out again before the second read is answered in at least
  6 of its 16 rounds, and that relies on the lowest free entry being taken
  first; another legal order would fail the bench's coverage check rather
  than the design. In the core reset sweeps (`test=short_reset`,
  `test=core_reset`) the access that the reset is placed against never
  ends OKAY, so the served-normally rule is exercised only by the accesses
  that follow it. Only 2 of 36 table groups of the pipelined test had a
  write end with ERROR. The bench reads two rules of the interface in one
  way: a `TBL_CMD` write that ends with ERROR takes no `in_ready` slot
  after the reset, and "at most 6 fabric cycles" means that an address
  phase sampled more than 12 ns after the rise is served.
- The bridge's core half opens after a core reset once it has seen the
  fabric view of the reset rise and fall with the request low. That a
  request raised before the fabric saw the reset is low by then rests on a
  fabric cycle (2 ns) being longer than the one core cycle by which two
  synchronizers can differ, and on `core_down` staying high for at least
  two fabric cycles; neither is checked by a tool. The interface asks for
  a `core_rst_n` low time of at least 200 ps. The core reset pulse check
  of `make own-checks` carries such a pulse through the buffers to the
  four reset and preset pins of the two core reset synchronizers at SS,
  on the flow's final extraction, and holds it to the library's minimum
  pulse width at each pin's slew. On run clean_de596b3's layout the pins
  of `u_core_rst` need 110.7 ps and those of `u_core_rst_fab` 64.7 ps,
  and every pin gets at least 197.9 ps. A shorter pulse than a pin needs
  could reset the core half without the fabric's view and keep the core
  half closed, so that AHB accesses wait without end. The slave has no
  time-out.
- The interface's longest times are derived from the RTL: a pool response
  at most 133 edges after its request (129 pool writes at most, with the
  read ahead of it), which is not measured at its limit, and the AHB wait
  states. These are sums of the bridge's synchronizer latencies, each of
  which can take one cycle more by phase: the request into the core, the
  access there (2 core cycles for a register, 4 for a read of `CREDIT` or
  `DEPTH`, 10 for a table command), the acknowledge back and, for an
  access that follows the previous one closely, the fall of the previous
  request and then of its acknowledge and busy flag (up to 3 fabric
  cycles). A fabric reset adds the 16-cycle hold, the core's release the
  fall of the busy flag. An access that meets a core reset ends once the
  fabric's view of the reset arrives, at any point of its wait, the hold
  after a fabric reset included. That view can arrive one fabric cycle
  after the acknowledge would have, when the reset clears the acknowledge
  before the fabric samples it and the view's first synchronizer stage
  resolves late; with the first ERROR cycle this gives 2 wait states more
  than the access's own bound, 1 more for an unmapped address.
  `make ahb-timing` runs the RTL in Verilator with `fab_clk` at 1990 to
  2010 ps, with and without up to 30 ps of jitter, at random phases, with
  random fabric resets, core resets of 200 ps and longer (some placed to
  clear an acknowledge just before the fabric samples it), and
  synchronizer models whose first stage takes the old or the new value at
  random when its input changed within 40 ps before the edge. In run
  ahb_24b872e ([runs/ahb_e9c71e2.rst](runs/ahb_e9c71e2.rst); 64 seeds,
  320,000 accesses, 50 s) every access kept its bound and got its
  response. It reached both ends of each bound for any spacing and for 3
  or more idle cycles, the most during the hold after a fabric reset (21,
  22, 25 and 22) and right after the core's release (10, 11, 14 and 11),
  and 11 for a register access that meets a core reset. It did not reach
  the other maxima with a core reset met: it saw at most 11, 14 and 10 in
  general (`CREDIT`, table command, unmapped), 21, 22, 26 and 21 during
  the hold, and 9, 11, 14 and 9 right after the release, so those rest on
  the derivation above. The bench runs at one phase of the two clocks and
  does not reach the bounds.
- Global routing of release 1.1 needed 20 extra rounds to clear its
  overflow in run full_bc41601 (35 in full_fc54159 and 34 in full_1c1067d,
  on their own trees; the flow allows 100): the keep-out's east edge at
  98.82 um cuts the routing cell column from 98.61 to 99.18 um, and nets
  turn round its north-east corner there (19 in full_fc54159). Release
  1.0, with the edge at 99.252 um, routed without overflow in 30.
- Hold at the fast corner is +9.3 ps in both modes in run full_b9801b1,
  under the project's 10 ps aim, on `u_in.s0_group[1]` to
  `u_table.g_bank[0].u_bank.s1_ce_q`: the S0 gate's swap to LVT clocks the
  S0 registers earlier, and the ECO's hold pass, which swaps thresholds
  only, took the path to +9.3 ps on its own extraction and found no
  further swap. Release 1.0 held +10.0 ps in functional mode and +4.8 ps
  in shift mode (on `scan_in[4]`). The aim stands in `signoff/pending` as
  a row of the project's own (`hold_ff`), which sign-off does not judge.
- DRC: sign-off checks a draw of the die's 368 windows in each run, 74 of
  them, and further seeds draw others. Release 1.1's layout (run
  full_b9801b1) was checked on the default draw (in its sign-off and
  release runs) and on seeds 2 to 7 (`signoff run --only drc --seed N`),
  202 of the 368 windows (55%), each with 0 violations
  (`runs/full_b9801b1_drc_windows.txt`); seeds 6 and 7 drew 9 new
  windows each, and of the 166 never drawn, 136 lie in the three outer
  rows and columns of windows. An earlier
  layout of release 1.1 (run full_fc54159) was checked on the
  default draw and seeds 2 to 5, 184 of the 368 windows (50%), each with
  0 violations (`runs/full_fc54159_drc_windows.txt`); ECO 1's layout on
  release 1.0 was checked on 197 windows with seeds 2 to 6 (release
  notes). The draws favour the middle of the die, and not every window
  has been drawn.
- The `core_clk` tree is balanced by the flow's gate balance, SRAM hook-up
  by latency and 40 um gate clustering (commit `da4e6e9`), which took the
  final skew at SS from 115.7 ps (clean_3172969) to 93.1 ps and put the
  SRAM clock pins within 35 ps of each other instead of 145 ps (release
  1.1, run full_b9801b1: 117.6 ps of skew, SRAM clock pins within
  38.2 ps). Late
  clock gates without delay buffers of their own (74 after the balance,
  up to +44 ps at the tree stage, among them slice counter gates,
  `u_update` credit gates and the S4 data gate) are left as
  they are, because moving them up the tree made them later in a trial.
  Setup at SS is +21.9 ps, on the S6 admission loop, with the S5 slice
  check at +24.3 ps (`runs/release_da4e6e9.rst`).
- The ECO's clock-side swap (commit `8ca7a1e`) made the last setup path of
  clean_3172969 pass by moving two leaf buffers of the S4 table registers
  to SLVT. It trades slack between paths that share those leaves and is
  kept only while the design's worst setup and hold slacks hold. No path
  needed it in release_da4e6e9.
- The hold slack at the fast corner is aimed at 10 ps by the ECO, above
  the 4 to 6 ps that flat timing at a top level can take. In
  release_da4e6e9 functional hold at FF is +10.0 ps; shift mode's is
  +4.8 ps on the one port path above.
- The ECO's last session printed a large negative setup slack at its end
  in clean_92fd79d (-1,228.5 ps), while sign-off read +5.4 ps on the same
  database. Copies of that session traced it to the timer's incremental
  update after the hold swaps (`runs/clean_92fd79d.rst`). Since commit
  `c51f968` the pass reads the worst setup slack after every swap and
  every swap taken back. In runs resume_c51f968 and clean_708df7c it made
  the same swaps as before and printed +5.37 ps
  (`runs/resume_c51f968.rst`), so the stale slacks changed no decision on
  this routing.
- The flow builds at 12 threads unless told otherwise (`FLOW_THREADS` in
  `flow/flow.mk`). Runs repeat exactly only at a fixed thread count, and a
  run at another count routes differently. Detailed routing of
  release_da4e6e9 ended with no marker after 8 iterations and needs no
  hand edit, but a routing at another count has not been made.
- The ECO stage mends timing by threshold-voltage swaps alone, because they
  need no new routing. It cannot resize, buffer or move cells, nor mend
  router markers. The earlier ECO, which buffered and resized, failed in
  detailed routing (`runs/eco_f97e995.rst`), and global routing from the
  stored guides stopped the resizer's rebuffering with RSZ-0074. Its repair
  session leaves the database unwritten, because the resizer takes the
  wires off every swapped cell's nets; a second session makes the swaps,
  and two more sessions (`flow/eco_close.tcl`) judge clock slew at the
  typical corner, then slew, setup and hold margins at the slow and fast
  corners, on the extracted wires.
- The 4,534 hold buffers (HB4xp67, 5.8% of the cells) come mostly from
  scan-in hops, a flip-flop's output straight to the next one's scan input,
  which have almost no data delay against the hold time, the 8 ps
  uncertainty and the flow's 15 ps hold margin (`runs/clock_708df7c.rst`).
  A better balanced tree does not remove them. The slew, load and setup
  repairs no longer use HB cells (`flow/repair_cells.tcl`).
- The placement length follows the netlist. The 3% once quoted against
  full_aac10d4 compared two different lines of the placement log; on the
  same line the netlist of commit `8efff6b` placed 5.5% longer, and that of
  `3172969`, without `NAND5xp2`, 0.9% shorter (`runs/trials_708df7c.rst`).
  Why ABC maps the destination slices larger after `8efff6b` was not traced.
- The clock gating check finds buffers and inverters in a clock path by
  their cell names and does not judge whether a gate's enable is ever low.
  Registers of one or two bits may run on the free clock without being
  listed.
- The synthesized SLVT share is 26.3%, close to the 28% limit; the final
  share is 19.8% (release_da4e6e9).
- Review finding R4: on the final layout of release_da4e6e9 with its
  SPEF, `flow/stage_paths.tcl`, run by hand through the flow's `run` target
  with a copy that also lists the ten worst endpoints, reads S5 at
  +24.3 ps, S6 at +21.9 ps and the slice counters at +33.6 ps, in the
  flow's constraints. The stage queries match no register without a source
  name (such as `_130560_`, at +24.4 ps behind the S5 check's gate); the
  committed script does not list the worst endpoints. The findings R1 to
  R3 have bench runs that pass (`test=prune`, `test=core_reset`,
  `test=fab_reset`).
- Faults (`signoff run --only faults`): the fault column of the design
  review names the fault of each finding. Two findings have no fault that a
  check here catches. With `core_down` taken straight from the reset
  synchronizer (S5), every bench run passes, because a zero-delay simulation
  sees the early assertion alike in every flip-flop. Dropping only the wait
  for the acknowledge (R3) passes `test=fab_reset` while S3's 16-cycle hold
  is kept, because the core half ends any access well within the hold. The
  fault `r3_no_wait` therefore drops S3's wait too, and the check of the
  hold's timing catches it. R4 is a timing property and has no fault. The
  scan shift, floorplan and cell audit checks each have a fault that
  damages one file of the finished layout in the copy (two scan inputs
  exchanged in the final netlist, a check-bit SRAM moved 1.08 um, one cell
  changed to one off the approved list), run only with `--release`, since
  they need the finished layout; `signoff run --only faults` without
  `--release` caught all three on the release 1.0 build. The review's
  patches apply to the patched copy in `build/src`, and three more undo
  the changes since release 1.0 (`clear_wins`, `pool_read_at_start`,
  `bridge_open_after_reset`). On commit `35661dd` all ten that run without
  `--release` were caught. The keep-out and cell list findings (T4, T5)
  have no `[[fault]]`; the floorplan check's bad input in CI stands for the
  first.
- One mutant survives: `u_table.s1_read_q` stuck at 1 (run full_60325d1).
  A formal check of the table unit (`make mutant-proof`, files in
  `tests/formal/`) shows why no bench test kills it. At the unit's own
  ports the mutant differs: its S3 to S5 data gates stay open, so idle
  cycles load the decode of an all-zero word where the original holds its
  last value (a 4-cycle counterexample). Where `mca` samples those outputs,
  abc pdr proved the mutant equal to the original, unbounded, in 232 s:
  the read result on `tbl_done` of a read, the S4 outputs under
  `s4_valid`, the S5 outputs under `s5_valid`, and the flags, descriptor
  fields, cost sums and `corr_event` in every cycle. The SRAM macros' read
  data are free inputs, equal in both copies, and both copies start from
  the same state. The units that read the table are not in the proof; the
  sampling conditions were taken from their RTL. The stuck-at-0 mutant
  gives a counterexample in the same setup. Scan mode was not covered.
- The `ecc` bench test drives lookups, table reads and pool reads with both
  words in error, and a table read with one word corrected and the other
  uncorrectable in all four arrangements, which sets both bit 24 and bit 25
  of `TBL_FIELDS` and counts once in `CORR_COUNT`, as the interface
  description gives. Before commit `62e79d9` the model expected bit 24 at 0
  there and no test drove the case. The new check was seen to fail against
  the old model.
- Detailed routing of this design needs 24 to 34 GB, a full routing or an
  ECO alike, so two routings side by side run the machine out of memory.
- The hand-off views are checked against the layout by `make view-checks`
  (abstract pins, edges, layers, order and size; every port's arcs and four
  arcs of each timing model within 3%, at least 5 ps, of the block's own
  timing; netlist instances and cell list). What those checks showed is
  listed here and not fixed. Each Liberty arc has one table, the latest
  path, so the chip's hold checks on the block's outputs read them late by the
  spread between the earliest and the latest path (96 ps for `out_valid` at
  SS in the views of clean_708df7c). The functional models have no arcs on
  the scan ports, since `scan_en` is tied to 0 in them, and no shift mode
  model is written. The
  model adds the output load on top of the output net's extracted
  capacitance, so its clock-to-output arcs are 5.8 to 13.2 ps later than
  the block's own timing (release_da4e6e9). The abstract obstructs M1 to
  M9 over the whole die,
  the keep-out included. OpenROAD's `write_timing_model` writes the
  models' `area` line without its closing semicolon; `flow/views.tcl`
  closes it, and the model check parses each model strictly and fails a
  copy without it. The SPEF, the GDS and the two constraint files are
  not covered by a view check.
- Each stage of the flow runs when the content of its inputs changes
  (`scripts/stamp.sh`, stamps in `build/flow/stamps`): the RTL of the
  patched copy, the settings, the hooks and scripts that the stage reads,
  the constraints, the don't-use list, the ORFS command line with its
  thread count, ORFS, the platform, the tool versions and the stage before.
  A build without stamps is built again from synthesis, since nothing in it
  records what it was made from. The stamps are coarse: an edit to
  `flow/config.mk` runs every stage again, and an edit to `flow/flow.mk`
  runs the placement check, the timing ECO and the final stage again. Run
  full_fc54159 used them across a change of the route stage: synthesis,
  floorplan, placement and the clock tree were kept, and the stages after
  them ran. The steps that read a finished layout (`make own-checks`,
  `make views`) make it first unless `POST_NEEDS` is set empty.
- The implementation flow keeps the hold checks between `core_clk` and
  `fab_clk` (they match shift mode's), while sign-off's functional mode drops
  them as asynchronous. A stage's saved constraints keep the exceptions of
  the constraint file that it was run with; the ECO stage removes them.
  The ECO's hold guard therefore also times the crossings between the two
  clocks, which sign-off's functional mode leaves out.
- The four-state reset simulation (`tests/xreset.sh`) runs one reset
  sequence, both resets from time 0, and its strict clock-gate model missed
  3 of 12 gates whose enable lacked the reset in a trial; plain four-state
  RTL simulation hides such a gate, because an unknown gated clock acts as
  an edge.
- Sign-off adds the specification's macro power (2 mW a table macro, 1 mW a
  pool macro) to each macro's own Liberty power on the workload, about
  2.8 mW, so its IR analysis takes 4.8 and 3.8 mW a macro. Power and IR
  figures rest on typical-only SRAM views, so they are estimates.
