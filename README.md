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

The design is **not signed off**. The full-size design has been taken to a
routed, filled final layout and GDS, and the whole `signoff run` has run on
it (run full_aac10d4, layout from commit `aac10d4`, sign-off constraints of
commit `af66a76`): SIGNOFF FAIL, with 21 checks passed and the misses listed
in `signoff/pending`. The RTL is frozen at commit `2cbb8a1`; a later RTL
change needs a reason from a report, a review or a failing test. The
figures below name the run that gave them (records in
[runs/](runs/runs.rst)).

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack -65.1 ps at SS (79 endpoints, TNS -0.89 ns), +116.7 ps at TT, +162.4 ps at FF; hold +2.0 ps at FF | sign-off, run full_aac10d4 |
| fabric clock | 500 MHz | worst fab_clk path +133 ps at SS (`fab_rst_n` to `ahb_hreadyout`) | sign-off, run full_aac10d4 |
| scan shift clock | 100 MHz | setup +4.27 ns; hold -352 ps at SS (48 endpoints), output hold -205 ps (35 outputs) | sign-off, run full_aac10d4 |
| uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sign-off, run full_aac10d4 |
| throughput | 1000 Mpps (893 Mpps + 12%) | 1000 Mpps | bench `test=workload`, run full_aac10d4 |
| latency | at most 12 cycles | 9 cycles | every bench run, run full_aac10d4 |
| counters | charge and return in one cycle, every check sees earlier admissions | bench `test=loop` and `test=extremes` pass | run full_aac10d4 |
| cell list | no instance off the approved list, fill and taps included | audit passes on the synthesized, placed, clock-tree, global-route, routed and final databases and the final netlist | own check, run full_aac10d4 |
| SLVT share | at most 28% | 25.0% synthesized, 19.2% final | own check, run full_aac10d4 |
| placed cells | about 48,000 | 77,645 in the final layout at `NUM_DEST` = 48, the bottom of the accepted range; the plan records the corrected size | sign-off, run full_aac10d4 |
| utilization | 52% at RTL freeze | 52.0% placed; 54.6% in the final layout | runs full_8954610, full_aac10d4 |
| outline | 1.4 to 1 | core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) | sign-off, run full_aac10d4 |
| keep-out | no cells, no M1 to M7 shapes | clear of cells and of 1,714,158 wire and via shapes | own check, run full_aac10d4 |
| pins | per edge, in the integration notes' order | check passes | own check, run full_aac10d4 |
| signal layers | M1 to M7 | routed on M2 to M7; global route without overflow; 1 router marker left | sign-off, run full_aac10d4 |
| DRC, LVS | kit deck; no class beyond a stock block's | drc 0 violations; lvs passes (metal traced to cell pins, no LVS deck in the kit) | sign-off, run full_aac10d4 |
| IR drop | at most 3% per rail | 3.90% VDD, 4.30% VSS, at the pool macros | sign-off, run full_aac10d4 |
| power | workload activity | 93.6 mW, of which 84.9 mW in the SRAMs (estimate, typical-only SRAM views) | sign-off, run full_aac10d4 |
| clock tree | port registers within 50 ps of the mean, clock slew within the kit's 60 ps | port registers within 45.2 ps (SS), 30.2 ps (FF), 35.5 ps (TT); 65 clock pins over 60 ps, worst 193 ps | sign-off and own clock report, run full_aac10d4 |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | own check, run full_aac10d4 |
| full scan | 8 chains within 5% | 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist | own checks, run full_aac10d4 |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | sign-off, run full_aac10d4 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, run full_aac10d4 |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% | sign-off, run full_aac10d4 |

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
| `make final` | clock tree, routing, fill, the final database and the GDS |
| `make signoff` | everything from a clean checkout to GDS, the bump feed points, the whole `signoff run` with `--record`, then `make own-checks` |
| `make own-checks` | on the finished layout: the cell audit of every stage, the four-state simulation, the scan shift simulation of the final netlist (`tests/scan_shift.sh`), the scan chain check, the clock report at three corners and on its bad input, and the floorplan check |
| `make clock-report` | latency, skew, slew and port-register spread of each clock, one corner a run (`CLOCK_DB`, `CLOCK_SPEF` pick a later database) |
| `make views` | the hand-off views in `build/views`, described in the integration notes |
| `make picture-final` | the routed layout picture in `runs/` |

`build/` is a work folder and is not committed. A run of `.ci/run` on a
fresh clone of commit `18540ea` passed in 21 minutes on 8 threads.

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

- Every check that the whole sign-off run of full_aac10d4 failed is in
  `signoff/pending` with its figure and cause: setup at SS (-65 ps, the
  register block's address to the 64 read-back groups and clock-gate
  enables), hold and output hold in shift mode, clock slew at the read-back
  registers, 15 slew pins, buffers at 10 scan ports, IR drop at the pool
  macros (4.3%) and one M4 spacing marker. The structure and crossings
  failures of that run were configuration entries; they are listed now and
  pass in `signoff run --only structure,crossings` on the same layout.
- The own clock report fails at the typical corner on the same clock slew.
- No timing ECO has been run on the routed database yet. A clock gate is
  clocked at the leaf level of the tree, about 150 ps ahead of the
  flip-flops behind it, so clock-gate enables are among the worst paths.
- The serious review findings R1 to R3 have bench runs that pass
  (`test=prune`, `test=core_reset`, `test=fab_reset`). R4's S5 and S6
  paths were read at placement (S5 -33.5 ps, S6 +34.0 ps, run
  full_8954610); after routing they are not among the worst paths, but
  their routed slack was not read separately.
- Detailed routing of this design needs 24 to 30 GB and about 90 minutes
  on 14 threads; two routings side by side ran the machine out of memory.
- `make views` was run step by step on the final layout of full_aac10d4
  (each corner in its own session), not through the make target.
  `make signoff` and `make own-checks` have not been run end to end from a
  clean checkout; their steps were run one by one on that layout.
- The flow's stage targets decide by file dates, and the functional SDC is
  an input of synthesis, so an edited constraint file makes any stage
  target, `make own-checks` included, rebuild from synthesis. On a finished
  layout, run the own checks' steps through `$FLOW_HOME`'s `run` target, as
  was done for full_aac10d4.
- In run func2 one mutant survived: a pipeline-stage clock-gate enable held
  on in the table path. Nothing at the ports shows it, because every output
  is zero while its valid is low. Later draws left no survivor, but that
  mutant has no test that catches it.
- The four-state reset simulation (`tests/xreset.sh`) runs one reset
  sequence, both resets from time 0, and its strict clock-gate model missed
  3 of 12 gates whose enable lacked the reset in a trial; plain four-state
  RTL simulation hides such a gate, because an unknown gated clock acts as
  an edge.
- The power grid adds M7 straps under the M9 straps, which the plan does not
  have, because pdngen can't stack vias from M6 to M8 alone.
- Power and IR figures rest on typical-only SRAM views and the
  specification's macro power, so they are estimates.
