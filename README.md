# mca

`mca` is the multicast admission stage of one ingress pipe of a 9.6 Tb/s VOQ
fabric switch. For each descriptor it looks up the replication group in eight
banks of SRAM, checks every destination of the group against its credit and
queue depth, prunes the overloaded destinations, keeps a pruned bitmap in a
128-entry pool for the replication engine, charges the admitted destinations
and forwards the descriptor, one per cycle at 1.0 GHz. It is written in
SystemVerilog and implemented on ASAP7 with OpenROAD-flow-scripts, on a
restricted, yield-approved cell list, with 18 SRAM macros.

![placed layout](runs/mca_place.png)

The design is **not signed off**. It has been taken through detailed
routing at full size (run full_569b860, commit `569b860`); fill, the final
database, GDS and the whole sign-off run are still to come. Other figures
come from commit `2cbb8a1` and the runs named in the table (records in
[runs/](runs/runs.rst)). The RTL is not frozen yet.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS -32.6 ps, TNS -655 ps, placed, ideal clocks | run ci_2cbb8a1 |
| fabric clock | 500 MHz | setup WNS +94.5 ps, placed | run ci_2cbb8a1 |
| scan shift clock | 100 MHz | constraints checked to match objects only | run ci_2cbb8a1 |
| throughput | 1000 Mpps (893 Mpps + 12%) | 1000 Mpps | bench `test=workload`, run func4 |
| latency | at most 12 cycles | 9 cycles | every bench run, run func4 |
| counters | charge and return in one cycle, every check sees earlier admissions | bench `test=loop` and `test=extremes` pass | run func4 |
| cell list | no instance off the approved list | audit passes on synthesized and placed netlists | `make audit`, run ci_2cbb8a1 |
| SLVT share | at most 28% | 25.0% synthesized, 17.6% placed | run ci_2cbb8a1 |
| placed cells | about 48,000 | 70,792 at `NUM_DEST` = 48, the nearest size (before clock tree) | run full_569b860 |
| utilization | 52% at RTL freeze | 52.0% on a 217.728 x 155.52 um core | run full_569b860 |
| outline | 1.4 to 1 | 214.704 x 153.36 um core | run ci_2cbb8a1 |
| keep-out | no cells, no M1 to M7 shapes | clear | `make check-floorplan`, run ci_2cbb8a1 |
| pins | per edge, in the integration notes' order | check passes | `make check-floorplan`, run ci_2cbb8a1 |
| signal layers | M1 to M7 | `MAX_ROUTING_LAYER = M7`; global route only, no overflow | run grt_051cd7c |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | `make xreset` |
| full scan | 8 chains within 5% | 8 chains, 849 to 850 flip-flops; chain check and shift simulation pass on the routed design | run full_569b860 |
| IR drop | at most 3% per rail | not run | open |
| port budgets, uncertainty | as specified | signoff `--early`: sdc, constrained, exceptions pass | run ci_2cbb8a1 |
| coverage | 90% of lines and branches | 100% and 100% | run func4 (`signoff run --only lock,design,bench,coverage,mutants` on commit `2cbb8a1`) |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% | run func4 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, `jq` and
`tclsh`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run` of lock, design, bench and mutants, then the flow through global placement with the placed-design check, the floorplan check, the cell audit and `signoff run --early` on the placed database |
| `make bench` | every bench run in Verilator, quickly (`tb/run.sh`) |
| `make xreset` | the four-state reset simulation in Icarus (`tests/xreset.sh`; `--bad` applies a deliberate bug and must fail) |
| `make place` | synthesis, floorplan and placement under `build/flow`, with reports, stage paths and a layout picture |
| `make check-floorplan`, `make audit`, `make early` | the own checks and the early sign-off run |

`build/` is a work folder and is not committed. A run of `make test` takes
about 32 minutes (run ci_2cbb8a1).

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

- Not yet built: fill, the final database, GDS, the power and IR analysis,
  and a whole `signoff run` in both modes. Run full_569b860 stopped at fill
  because the flow was given LVT fillers only; the flow now uses the
  platform's list.
- At global route (run full_569b860) setup misses by 70.4 ps (TNS -775 ps)
  with 37 slew violations and 376 ps of setup skew. The flow's SDC leaves
  `scan_en` unbounded below the core period, which distorts placement and
  repair; the `core_clk` port net needs an input buffer; the SRAM clocks
  found no ungated tree leaf nearby.
- The placed cell count is 70,619 against the planned 48,000. Each
  destination costs about 804 cells, so even the smallest accepted size
  misses; the plan records the corrected size.
- In run func2 one mutant survived: a pipeline-stage clock-gate enable held
  on in the table path. Nothing at the ports shows it, because every output
  is zero while its valid is low. The draws of runs func3 and func4, on
  later RTL, left no survivor, but that mutant has no test that catches it.
- The own scan shift simulation is not written yet. The four-state reset
  simulation (`tests/xreset.sh`) runs one reset sequence, both resets from
  time 0, and its strict clock-gate model missed 3 of 12 gates whose enable
  lacked the reset in a trial; plain four-state RTL simulation hides such a
  gate, because an unknown gated clock acts as an edge.
- The power grid adds M7 straps under the M9 straps, which the plan does not
  have, because pdngen can't stack vias from M6 to M8 alone.
