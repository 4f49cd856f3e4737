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

The design is **not signed off**. The full-size design has been taken from
synthesis to a routed, filled final layout and GDS with the flow of commit
`180651c`, including a threshold-voltage ECO on the routed database, and
the whole `signoff run` has run on it (run full_8c7a2c6): SIGNOFF FAIL,
with 23 checks passed. Setup, hold in both modes, IR drop, the scan port
buffers and the crossings now pass. The misses are the skew of 24 port
registers, the clock slew at the typical corner, 18 signal pins over the
slew limit and two router markers, all listed in `signoff/pending`. The
figures below come from that run unless another run is named (records in
[runs/](runs/runs.rst)).

The RTL was frozen at commit `2cbb8a1`. One change followed, in commit
`8efff6b`: the 64 sticky dequeue error bits of the register block run on
the free clock, because the gate enabled by the OR of all 64 slices' errors
missed setup by 33 ps in run full_aac10d4 and repair at three stages could
not close it.

A second full run, full_60325d1, took the flow of commit `60325d1` from
synthesis through detailed routing and stopped in its ECO stage, so it has
no final layout and no sign-off run. It carries the fixes for the misses of
full_8c7a2c6: clock gates placed at their flip-flops, leaf buffers at their
sinks, port registers balanced after the tree, false paths from `scan_in` in
functional mode, a channel between the pool SRAMs and a second slew repair
after global route. Its detailed routing left 1 marker (M1), and the pool
SRAM marker is gone. On the routed database, with extracted wires, setup
read -40.5 ps and hold -19.2 ps before the ECO, whose new hold pass stopped
at an output port (fixed in commit `b3830b7`, not yet run). The table below
still gives full_8c7a2c6 ([runs/trials_e7ad30d.rst](runs/trials_e7ad30d.rst)).

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +10.2 ps at SS, +130.0 ps at TT, +148.7 ps at FF; hold +27.9 ps at SS, +19.6 ps at TT, +1.4 ps at FF | sign-off, run full_8c7a2c6 |
| fabric clock | 500 MHz | worst fab_clk path +97.1 ps at SS (`fab_rst_n` to `ahb_hreadyout`, bounded by its maximum delay); register paths +532 ps | sign-off, run full_8c7a2c6 |
| scan shift clock | 100 MHz | setup +4.40 ns at SS; hold +1.4 ps at FF; output hold passes | sign-off, run full_8c7a2c6 |
| uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sign-off, run full_8c7a2c6 |
| throughput | 1000 Mpps (893 Mpps + 12%) | 1000 Mpps | bench `test=workload`, run full_8c7a2c6 |
| latency | at most 12 cycles | 9 cycles | every bench run, run full_8c7a2c6 |
| counters | charge and return in one cycle, every check sees earlier admissions | bench `test=loop` and `test=extremes` pass | run full_8c7a2c6 |
| cell list | no instance off the approved list, fill and taps included | audit passes on the synthesized, placed, clock-tree, global-route, routed and final databases and the final netlist | own check, run full_8c7a2c6 |
| SLVT share | at most 28% | 27.1% synthesized, 19.5% placed, 21.1% final | own check, run full_8c7a2c6 |
| placed cells | about 48,000 | 79,675 in the final layout at `NUM_DEST` = 48, the bottom of the accepted range; the plan records the corrected size | sign-off, run full_8c7a2c6 |
| utilization | 52% at RTL freeze | 52.0% placed (run full_8954610); 52.5% placed and 55.3% final with this flow | runs full_8954610 and full_8c7a2c6; the placed figure from the CI run of commit `7e2bb69`, whose placement equals full_8c7a2c6's |
| outline | 1.4 to 1 | core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) | sign-off, run full_8c7a2c6 |
| keep-out | no cells, no M1 to M7 shapes | clear of cells and of 1,790,809 wire and via shapes | own check, run full_8c7a2c6 |
| pins | per edge, in the integration notes' order | check passes | own check, run full_8c7a2c6 |
| signal layers | M1 to M7 | routed on M2 to M7; global route without overflow; 2 router markers left | sign-off, run full_8c7a2c6 |
| DRC, LVS | kit deck; no class beyond a stock block's | drc 0 violations; lvs passes (metal traced to cell pins, no LVS deck in the kit) | sign-off, run full_8c7a2c6 |
| IR drop | at most 3% per rail | 2.00% (14.0 mV) on the worst rail | sign-off, run full_8c7a2c6 |
| power | workload activity | 94.3 mW, of which 84.9 mW in the SRAMs (estimate, typical-only SRAM views) | sign-off, run full_8c7a2c6 |
| clock tree | port registers within 50 ps of the mean, clock slew within the kit's 60 ps | port registers within 110 ps (SS), 85.6 ps (TT), 70.5 ps (FF), 24 of 365 over at SS; 53 clock pins over 60 ps at TT, worst 87.0 ps | sign-off and own clock report, run full_8c7a2c6 |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | own check, run full_8c7a2c6 |
| full scan | 8 chains within 5% | 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist | own checks, run full_8c7a2c6 |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | sign-off, run full_8c7a2c6 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, run full_8c7a2c6 |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%, one survivor, listed below | sign-off, run full_8c7a2c6 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, `jq` and
`tclsh`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run` of lock, design, bench, coverage and mutants, the four-state reset simulation, then the flow through global placement with the placed-design check, the floorplan check, the scan chain check, the cell audit and `signoff run --early` on the placed database |
| `make bench` | every bench run in Verilator, quickly (`tb/run.sh`) |
| `make xreset` | the four-state reset simulation in Icarus (`tests/xreset.sh`; `--bad` applies a deliberate bug and must fail) |
| `make place` | synthesis, floorplan and placement under `build/flow`, with reports, stage paths and a layout picture |
| `make check-floorplan`, `make check-scan`, `make audit`, `make early` | the own checks of the placed design and the early sign-off run |
| `make final` | clock tree, routing, fill, the timing ECO, the final database and the GDS |
| `make signoff` | everything from a clean checkout to GDS, the bump feed points, the whole `signoff run` with `--record`, then `make own-checks` |
| `make own-checks` | on the finished layout: the cell audit of every stage, the four-state simulation, the scan shift simulation of the final netlist (`tests/scan_shift.sh`), the scan chain check, the clock report at three corners and on its bad input, and the floorplan check |
| `make clock-report` | latency, skew, slew and port-register spread of each clock, one corner a run (`CLOCK_DB`, `CLOCK_SPEF` pick a later database) |
| `make views` | the hand-off views in `build/views`, described in the integration notes |
| `make picture-final` | the routed layout picture in `runs/` |
| `make eco` | the timing ECO on the routed database: setup repair by threshold-voltage swaps alone, which keep every cell's layout and route (`flow/eco.tcl` finds them, `flow/eco_apply.tcl` makes them) |
| `make stage-paths-final` | the worst path of each critical stage (S2, S5, S6, slice counters) on the final layout with its parasitics |

`build/` is a work folder and is not committed. A run of `.ci/run` on a
fresh clone of commit `5076a02` passed in 21 minutes on 8 threads, beside a
12-thread global route.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification), the interface, the design review table and the integration notes |
| `rtl/` | the RTL, one module per file, top `mca` |
| `tb/` | the reference model, the testbench and the model of the pool SRAM |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, pin order, power grid, scan swap, reports |
| `scripts/` | the approved cell list and its audit, the floorplan check |
| `signoff/` | the sign-off configuration and the specification's limits |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
| `runs/` | the table of runs, their records and the layout picture |

## Open items and known weaknesses

- Run full_60325d1 stopped in the ECO stage, and its fixes are judged only
  up to detailed routing. The ECO and final stages and the whole sign-off run
  must be run again on it with commit `b3830b7`.

- Every check that the whole sign-off run of full_8c7a2c6 failed is in
  `signoff/pending` with its figure and cause: the skew of 24 port
  registers (110 ps at SS against 50 ps), the clock slew at the typical
  corner (87.0 ps, 53 pins), 18 signal pins over the slew limit (worst
  0.385 ns) and two router markers (M4 at a pool SRAM pin, M1 in the
  update block). The `ir` and `slack` checks of that run failed only on
  the pending rows that this commit removes.
- The own clock report fails at the slow corner (a port register 51.3 ps
  before the mean) and at the typical corner (the same clock slew). It
  counts 358 port registers where sign-off counts 365, and does not see the
  `g_dest[5]` credit registers that set sign-off's port skew.
- The port skew comes from clock gates placed on the far side of the
  keep-out from their flip-flops: the `g_dest[5]` counter gate sits 49 um
  west of its registers, and its branch runs through CTS delay buffers
  along the keep-out's east edge. The tree builder also puts each gated
  tree's first buffer among the gated flip-flops, so 117 gates drive a
  buffer more than 10 um away. Moving those buffers to their gates after
  the tree unbalanced the branches and made global-route timing worse
  (`runs/trials_8c7a2c6.rst`), so the move is not in the flow.
- The ECO stage mends setup by threshold-voltage swaps alone, because they
  need no new routing. It cannot mend slew, hold or the router markers.
  The earlier ECO, which buffered and resized, failed in detailed routing
  (`runs/eco_f97e995.rst`), and global routing from the stored guides
  stopped the resizer's rebuffering with RSZ-0074. Its repair session
  leaves the database unwritten, because the resizer takes the wires off
  every swapped cell's nets; a second session makes the swaps.
- The placement of this flow is 6% longer in half-perimeter than that of
  run full_aac10d4. The margins and the M7 pitch were ruled out
  (`runs/trials_8c7a2c6.rst`); the rest came with the netlist of commit
  `8efff6b` and was not traced.
- The synthesized SLVT share is 27.1%, close to the 28% limit; the final
  share, after the ECO's 101 swaps, is 21.1%.
- Review finding R4: on the final layout of full_8c7a2c6 with its SPEF,
  `flow/stage_paths.tcl` (`make stage-paths-final`) reads S5 at +20.4 ps,
  S6 at +49.9 ps and the slice counters at +22.1 ps, in the flow's
  constraints. The findings R1 to R3 have bench runs that pass
  (`test=prune`, `test=core_reset`, `test=fab_reset`).
- One mutant survives: `u_table.s1_read_q` stuck at 1 (run full_8c7a2c6).
  The bank masks its read data with its own registered read flag, so idle
  slots then decode an all-zero word, which never counts as corrected. Every
  port and the corrected-error count were recorded on every core edge in all
  11 bench tests, on the RTL and on the mutant, and were the same. No test
  can catch it, so it is listed here as equivalent; this is an argument and
  a comparison of those runs, not a proof.
- The `ecc` bench test now drives lookups, table reads and pool reads with
  both words in error, and the reference model counts each of them once in
  `CORR_COUNT`, as the interface description gives (it used to add 2, or 0
  for a pool read with one corrected and one uncorrectable word). One case is
  still not driven: on a table read with one word corrected and the other
  uncorrectable, the model expects bit 24 of `TBL_FIELDS` at 0, while the RTL
  loads 1, which the interface description's wording supports.
- Detailed routing of this design needs 24 to 34 GB, a full routing or an
  ECO alike, so two routings side by side run the machine out of memory.
- `make views` ran through the make target on the final layout of
  full_8c7a2c6 (each corner in its own session, 6 minutes); it also merged
  the GDS again from the same final DEF. `make signoff` and
  `make own-checks` have not been run end to end from a clean checkout. For full_8c7a2c6, `make place` and
  `make final` ran in one build folder, the final stage once more after the
  ECO was mended, and the sign-off run and the own checks' steps were run
  one by one on that layout.
- The flow's stage targets decide by file dates, and the functional SDC is
  an input of synthesis, so an edited constraint file makes any stage
  target, `make own-checks` included, rebuild from synthesis. On a finished
  layout, run the own checks' steps through `$FLOW_HOME`'s `run` target, as
  was done for full_aac10d4 and full_8c7a2c6.
- The implementation flow keeps the hold checks between `core_clk` and
  `fab_clk` (they match shift mode's), while sign-off's functional mode drops
  them as asynchronous. A stage's saved constraints keep the exceptions of
  the constraint file that it was run with; the ECO stage removes them.
- The four-state reset simulation (`tests/xreset.sh`) runs one reset
  sequence, both resets from time 0, and its strict clock-gate model missed
  3 of 12 gates whose enable lacked the reset in a trial; plain four-state
  RTL simulation hides such a gate, because an unknown gated clock acts as
  an edge.
- Sign-off adds the specification's macro power (2 mW a table macro, 1 mW a
  pool macro) to each macro's own Liberty power on the workload, about
  2.8 mW, so its IR analysis takes 4.8 and 3.8 mW a macro. Power and IR
  figures rest on typical-only SRAM views, so they are estimates.
