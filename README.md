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
in `signoff/pending`. The figures below come from that run unless another
run is named (records in [runs/](runs/runs.rst)).

The flow of this commit is not the one that built that layout. It has a
denser power grid, scan port buffers, a delayed `fab_clk` root, leaf clock
buffers moved past the keep-out, slew, load and setup margins, and an ECO
stage (`make eco`). Its first run from synthesis (full_8efff6b, then
full_25689e6 and full_f6b8f17 from the clock tree) stopped in global route
at -152 ps after repair, against -36 ps for full_aac10d4 at the same stage,
and was not routed. The
ECO on the routed layout of full_aac10d4 (eco_f97e995) failed in detailed
routing. So every fix made since full_aac10d4 is unproven in a routed
layout.

The RTL was frozen at commit `2cbb8a1`. One change followed, in commit
`8efff6b`: the 64 sticky dequeue error bits of the register block run on
the free clock, because the gate enabled by the OR of all 64 slices' errors
missed setup by 33 ps in run full_aac10d4 and repair at three stages could
not close it.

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
| SLVT share | at most 28% | 25.0% synthesized, 19.2% final; 27.1% synthesized and 19.5% placed with the RTL of this commit | own check, run full_aac10d4; placement report, run full_8efff6b |
| placed cells | about 48,000 | 77,645 in the final layout at `NUM_DEST` = 48, the bottom of the accepted range; the plan records the corrected size | sign-off, run full_aac10d4 |
| utilization | 52% at RTL freeze | 52.0% placed; 54.6% in the final layout; 52.6% placed with this commit's flow | runs full_8954610, full_aac10d4, full_8efff6b |
| outline | 1.4 to 1 | core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) | sign-off, run full_aac10d4 |
| keep-out | no cells, no M1 to M7 shapes | clear of cells and of 1,714,158 wire and via shapes | own check, run full_aac10d4 |
| pins | per edge, in the integration notes' order | check passes | own check, run full_aac10d4 |
| signal layers | M1 to M7 | routed on M2 to M7; global route without overflow; 1 router marker left | sign-off, run full_aac10d4 |
| DRC, LVS | kit deck; no class beyond a stock block's | drc 0 violations; lvs passes (metal traced to cell pins, no LVS deck in the kit) | sign-off, run full_aac10d4 |
| IR drop | at most 3% per rail | 3.90% VDD, 4.30% VSS, at the pool macros; the grid of this commit, rebuilt on that layout, 1.79% VDD and 1.45% VSS (OpenROAD `analyze_power_grid` at the same feed points and power, not a sign-off figure) | sign-off, run full_aac10d4; record of run full_8efff6b |
| power | workload activity | 93.6 mW, of which 84.9 mW in the SRAMs (estimate, typical-only SRAM views) | sign-off, run full_aac10d4 |
| clock tree | port registers within 50 ps of the mean, clock slew within the kit's 60 ps | port registers within 45.2 ps (SS), 30.2 ps (FF), 35.5 ps (TT); 65 clock pins over 60 ps, worst 193 ps | sign-off and own clock report, run full_aac10d4 |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | own check, run full_aac10d4 |
| full scan | 8 chains within 5% | 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist | own checks, run full_aac10d4 |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | sign-off, run full_aac10d4 |
| coverage | 90% of lines and branches | 100% and 100%; coverage passes on this commit's RTL and bench | sign-off, run full_aac10d4; `signoff run --only lock,design,bench,coverage,mutants` on commit `20a052f` |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100%; on commit `20a052f` the check passes with one survivor, listed below | sign-off, run full_aac10d4; same run on commit `20a052f` |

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
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`); it failed in detailed routing on its one run and is not part of `make final` |
| `make stage-paths-final` | the worst path of each critical stage (S2, S5, S6, slice counters) on the final layout with its parasitics |

`build/` is a work folder and is not committed. A run of `.ci/run` on a
fresh clone of commit `f97e995` passed in 26 minutes on 8 threads, beside
a 12-thread routing job; the CI run on commit `33191b1` took 20 minutes.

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
  `signoff/pending` with its figure, its cause and the fix now in the flow:
  setup at SS (-65 ps), hold and output hold in shift mode, clock slew at
  the read-back registers, 15 slew pins, buffers at 10 scan ports, IR drop
  at the pool macros (4.3%) and one M4 spacing marker. None of the fixes has
  been through detailed routing yet.
- The own clock report fails at the typical corner on the same clock slew.
- The flow of this commit reads far worse timing at global route than the
  one that built full_aac10d4 (-152 ps after repair, against -36 ps). The
  tree builder puts each gated tree's first buffer among the gated
  flip-flops, and 50 of the 191 `ICGx1` gates drive it over 20 to 69 um;
  on the global routes some of those nets run round the keep-out, with
  output slews up to 558 ps. Upsizing those gates made it worse (-705 ps
  before repair, run full_f6b8f17), so their drive is not the cause. The
  placement is also more spread: the signal nets' half-perimeter length at
  global route is 8% longer than in full_aac10d4 for nearly the same
  netlist. A placement with M7 straps every 21.6 um instead of 5.4 um was
  4.9% longer than full_aac10d4's instead of 8.0%, so the dense M7 straps
  explain part of it and the flow's other changes the rest; with those
  straps the grid's drop was 2.99% and 3.41%. See `runs/full_25689e6.rst`.
- The ECO stage extracts and repairs correctly on full_aac10d4's routed
  database (setup -65.1 ps to +19.0 ps, shift-mode crossing hold -352 ps to
  -174.6 ps, in its own extraction), but its detailed routing ended its
  first pass with 2.88 million markers and crashed, and two later trials
  met over a million markers at 30% of the first pass
  (`runs/eco_f97e995.rst`).
  Upsizing overloaded clock gates in the ECO stopped the repair with
  EST-0104.
- The synthesized SLVT share is 27.1% with this commit's RTL and flow, close
  to the 28% limit; the placed share is 19.5%.
- Review finding R4: at placement with this commit's flow, S5 reads -38.0 ps
  and S6 +56.1 ps (run full_8efff6b). On the routed layout of full_aac10d4,
  `flow/stage_paths.tcl` read S5 at -22.2 ps and S6 at +6.5 ps with that
  layout's SPEF. The findings R1 to R3 have bench runs that pass
  (`test=prune`, `test=core_reset`, `test=fab_reset`).
- One mutant survives on commit `20a052f`: `u_table.s1_read_q` stuck at 1.
  The bank masks its read data with its own registered read flag, so idle
  slots then decode an all-zero word, which never counts as corrected. Every
  port and the corrected-error count were recorded on every core edge in all
  11 bench tests, on the RTL and on the mutant, and were the same. No test
  can catch it, so it is listed here as equivalent; this is an argument and
  a comparison of those runs, not a proof.
- The reference model counts `CORR_COUNT` differently from the interface
  description in two cases that no test drives: it adds 2 when both table
  words of one lookup have a single-bit error, and 0 for a pool read with one
  corrected and one uncorrectable word, where the RTL adds 1.
- Detailed routing of this design needs 24 to 34 GB, a full routing or an
  ECO alike, so two routings side by side run the machine out of memory.
- `make views` was run step by step on the final layout of full_aac10d4
  (each corner in its own session), not through the make target.
  `make signoff` and `make own-checks` have not been run end to end from a
  clean checkout; their steps were run one by one on that layout.
- The flow's stage targets decide by file dates, and the functional SDC is
  an input of synthesis, so an edited constraint file makes any stage
  target, `make own-checks` included, rebuild from synthesis. On a finished
  layout, run the own checks' steps through `$FLOW_HOME`'s `run` target, as
  was done for full_aac10d4.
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
