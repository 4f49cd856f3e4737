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

The design is signed off. `make signoff FLOW_THREADS=12` on a clean
checkout of commit `708df7c` rebuilt it from RTL to GDS, ECOs included, in
run clean_708df7c: the whole `signoff run` gave **SIGNOFF PASS** with 28
checks passed, the lock check among them, and nothing pending, every own
check passed, and the same target then wrote the hand-off views and the
picture. The commits after `708df7c` change only records and documents.
The run made the same final layout as the earlier clean run
clean_92fd79d (netlist equal, DEF and GDS equal apart from their dates)
and recorded the same sign-off figures. The figures below come from
clean_708df7c unless the source names another run (records in
[runs/](runs/runs.rst)). The picture is of its final layout.

The RTL was frozen at commit `2cbb8a1`. One change followed, in commit
`8efff6b`: the 64 sticky dequeue error bits of the register block run on
the free clock, because the gate enabled by the OR of all 64 slices' errors
missed setup by 33 ps in run full_aac10d4 and repair at three stages could
not close it.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +5.4 ps at SS, +129.8 ps at TT, +148.6 ps at FF; hold +21.2 ps at SS, +16.7 ps at TT, +10.2 ps at FF | sign-off, run clean_708df7c |
| fabric clock | 500 MHz | worst fab_clk path +96.8 ps at SS (`fab_rst_n` to `ahb_hreadyout`, bounded by its maximum delay) | sign-off, run clean_708df7c |
| scan shift clock | 100 MHz | setup +4.38 ns at SS; hold +10.2 ps at FF; output hold passes | sign-off, run clean_708df7c |
| uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sign-off, run clean_708df7c |
| throughput | 1000 Mpps (893 Mpps + 12%) | 1000 Mpps | bench `test=workload`, run clean_708df7c |
| latency | at most 12 cycles | 9 cycles | every bench run, run clean_708df7c |
| counters | charge and return in one cycle, every check sees earlier admissions | bench `test=loop` and `test=extremes` pass | run clean_708df7c |
| cell list | no instance off the approved list, fill and taps included | audit passes on the synthesized, placed, clock-tree, global-route, routed and final databases and the final netlist | own check, run clean_708df7c |
| SLVT share | at most 28% | 27.1% synthesized, 19.5% placed, 21.6% final | own check, run clean_708df7c |
| placed cells | about 48,000 | 79,564 in the final layout at `NUM_DEST` = 48, the bottom of the accepted range; the plan records the corrected size | sign-off, run clean_708df7c |
| utilization | 52% at RTL freeze | 52.0% placed (run full_8954610); 52.5% placed and 55.3% final with this flow | runs full_8954610 and full_60325d1; the placed figure from the CI run of commit `5076a02`, whose placement equals full_60325d1's |
| outline | 1.4 to 1 | core 217.728 x 155.52 um (33,861 um2), die 222.048 x 159.84 um (35,492 um2) | sign-off, run clean_708df7c |
| keep-out | no cells, no M1 to M7 shapes | clear of cells and of 1,799,432 wire and via shapes | own check, run clean_708df7c |
| pins | per edge, in the integration notes' order | check passes, 459 signal pins | own check, run clean_708df7c |
| signal layers | M1 to M7 | no net above M7; global route without overflow; no router marker after the wire ECO | sign-off, run clean_708df7c |
| DRC, LVS | kit deck; no class beyond a stock block's | drc 0 violations; lvs passes (metal traced to cell pins, no LVS deck in the kit) | sign-off, run clean_708df7c |
| IR drop | at most 3% per rail | 1.95% (13.7 mV) on VDD, 1.81% on VSS | sign-off, run clean_708df7c |
| power | workload activity | 93.8 mW (estimate, typical-only SRAM views) | sign-off, run clean_708df7c |
| clock tree | port registers within 50 ps of the mean, clock slew within the kit's 60 ps | port registers within 12.7 ps (SS), 8.8 ps (TT), 7.5 ps (FF) of the mean; clock slew 59.4 ps at TT; `core_clk` insertion 404.6 ps mean, 175.6 ps skew at SS, `fab_clk` 402.8 ps and 15.7 ps (every corner in the integration notes) | sign-off and own clock report, run clean_708df7c |
| no unknown control output after reset | four-state simulation | 60 passed, 0 failed | own check, run clean_708df7c |
| clock gating | throughout | 6,617 of 6,808 flip-flops and latches behind 191 clock gates (97.2%); the other 191 are in registers of one or two bits, in eight counters and pointers that traffic writes on most cycles, and the 64 sticky dequeue error bits; the check passes | own check, run clean_708df7c |
| full scan | 8 chains within 5% | 8 chains of 849 to 850 flip-flops; chain check and shift simulation pass on the final netlist | own checks, run clean_708df7c |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | sign-off, run clean_708df7c |
| coverage | 90% of lines and branches | 100% (556 of 556) and 100% (183 of 183) | sign-off, run clean_708df7c |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%, one survivor, listed below | sign-off, run clean_708df7c |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, `jq` and
`tclsh`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run` of lock, design, bench, coverage and mutants, the four-state reset simulation, then the flow through global placement with the placed-design check, the floorplan check, the scan chain check, the clock gating check (`make check-gating`, which also runs it on a damaged copy that must fail), the routing repair on a malformed router report (`make route-repair-bad`) and the wire ECO on a malformed edit list (`make wire-eco-bad`), both of which must fail, the cell audit and `signoff run --early` on the placed database |
| `make bench` | every bench run in Verilator, quickly (`tb/run.sh`) |
| `signoff run signoff/mca.toml --only faults` | plants each `[[fault]]` in a copy of the project and requires the bench run named in the design review to fail. Each patch in `tests/faults/` undoes the fix of one review finding. It takes about 6.5 minutes at `-j 2` and is not part of `make function` or CI |
| `make xreset` | the four-state reset simulation in Icarus (`tests/xreset.sh`; `--bad` applies a deliberate bug and must fail) |
| `make mutant-proof` | the formal check of the surviving mutant at the table unit in SymbiYosys (`tests/formal/table_read_mutant.sh`; `--ports` compares every port in every cycle and finds the difference, `--bad` runs the stuck-at-0 mutant, which must fail) |
| `make place` | synthesis, floorplan and placement under `build/flow`, with reports, stage paths and a layout picture |
| `make check-floorplan`, `make check-scan`, `make check-gating`, `make audit`, `make early` | the own checks of the placed design and the early sign-off run |
| `make final` | clock tree, routing, fill, the timing ECO, the routing repair, the wire ECO, the final database and the GDS |
| `make signoff FLOW_THREADS=12` | everything from a clean checkout to GDS, the bump feed points, the whole `signoff run` with `--record`, then `make own-checks`, `make views` and `make picture-final`; 12 threads is the count at which the signed-off layout was made (about 4 hours, 2 h 10 min of it in detailed routing, up to 30 GB) |
| `make own-checks` | on the finished layout: the cell audit of every stage, the four-state simulation, the scan shift simulation of the final netlist (`tests/scan_shift.sh`), the scan chain check, the clock gating check, the clock report at three corners and on its bad input, and the floorplan check |
| `make clock-report` | latency, skew, slew and port-register spread of each clock, one corner a run (`CLOCK_DB`, `CLOCK_SPEF` pick a later database) |
| `make views` | the hand-off views in `build/views`, described in the integration notes |
| `make picture-final` | the routed layout picture in `runs/` |
| `make eco` | on the routed database, the timing ECO: setup repair by threshold-voltage swaps alone, which keep every cell's layout and route (`flow/eco.tcl` finds them, `flow/eco_apply.tcl` makes them, `flow/eco_close.tcl` closes slew, setup and hold margins), then the routing repair at the detailed router's markers (`flow/route_repair.tcl`: a cell at each marker moves two sites aside, every other net is held as fixed wiring, and the nets at and near the marker are routed again; the result is kept only if the markers fall; it runs only with `ROUTE_REPAIR=1`, since on this design it left 21 new markers that the router did not see), then the wire ECO (`flow/wire_eco.py`), which makes the edits listed in `flow/wire_eco_edits.txt` on single wires and runs the router's checker round them before (a marker must be there) and after (none may be left) |
| `make stage-paths-final` | the worst path of each critical stage (S2, S5, S6, slice counters) on the final layout with its parasitics |

`build/` is a work folder and is not committed. A run of `.ci/run` on a
fresh clone of commit `708df7c`, with an empty `HOME`, passed in 26 minutes
on 8 threads at a lower priority, beside the first stages of run
clean_708df7c (24 minutes for commit `92fd79d` on a newly set-up machine,
36 minutes for commit `3277860` beside detailed routing).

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

- The wire ECO that clears the M1 marker is a hand-made edit list for this
  routing: it moves the VIA12 of `_025309_` 9 nm onto the middle of its
  pin and drops the router's M1 patch under it (`runs/full_376aed7.rst`).
  The router checks only a box round the edits, and sign-off checks the
  whole layout afresh. A routing that differs, from any change upstream,
  makes the stage stop (the edit no longer matches, or no marker stands
  where it expects one), and the list must then be made again from the
  router's report. The two routing repairs tried before are recorded in
  `runs/clean_f604b20.rst`; the second stays opt-in (`ROUTE_REPAIR=1`),
  and the edit list does not fit its routing.
- The hold slack at the fast corner is now aimed at 10 ps by the ECO;
  run full_9b3425f read +10.2 ps at sign-off (+6.7 ps in full_60325d1
  with an aim of 5 ps), above the 4 to 6 ps that flat timing at a top
  level can take. Setup at the slow corner is +5.4 ps, thin.
- The ECO's last session printed a large negative setup slack at its end
  in clean_92fd79d (-1,228.5 ps), while sign-off read +5.4 ps on the same
  database. Copies of that session traced it to the timer's incremental
  update after the hold swaps (`runs/clean_92fd79d.rst`). Since commit
  `c51f968` the pass reads the worst setup slack after every swap and
  every swap taken back. In runs resume_c51f968 and clean_708df7c it made
  the same swaps as before and printed +5.37 ps
  (`runs/resume_c51f968.rst`), so the stale slacks changed no decision on
  this routing.
- The design was rebuilt end to end only at `FLOW_THREADS=12` (runs
  clean_92fd79d and clean_708df7c, the same layout). Runs of the flow
  repeat exactly only at a fixed thread count, so a run at another count
  may route differently, and the wire ECO's edit list would then stop the
  stage (see above).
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
- The slew repair used `HB1xp67` delay cells as wire repeaters
  (`wire27244`, `wire27245`, 100 ps on the last setup path of
  full_60325d1). The ECO moved one to SLVT; the repair's cell choice is not
  restricted.
- The placement of this flow is 3% longer in half-perimeter than that of
  run full_aac10d4 (516,224 um against 500,950 um). The cause was not traced
  beyond the margins and the M7 pitch (`runs/trials_8c7a2c6.rst`).
- The clock gating check finds buffers and inverters in a clock path by
  their cell names and does not judge whether a gate's enable is ever low.
  Registers of one or two bits may run on the free clock without being
  listed.
- The synthesized SLVT share is 27.1%, close to the 28% limit; the final
  share is 21.6%.
- Review finding R4: on the final layout of full_60325d1 with its SPEF,
  `flow/stage_paths.tcl` (`make stage-paths-final`) reads S5 at +5.4 ps,
  S6 at +30.4 ps and the slice counters at +24.7 ps, in the flow's
  constraints. The findings R1 to R3 have bench runs that pass
  (`test=prune`, `test=core_reset`, `test=fab_reset`).
- Faults (`signoff run --only faults`): the fault column of the design
  review names the fault of each finding. Two findings have no fault that a
  check here catches. With `core_down` taken straight from the reset
  synchronizer (S5), every bench run passes, because a zero-delay simulation
  sees the early assertion alike in every flip-flop. Dropping only the wait
  for the acknowledge (R3) passes `test=fab_reset` while S3's 16-cycle hold
  is kept, because the core half ends any access well within the hold. The
  fault `r3_no_wait` therefore drops S3's wait too, and the check of the
  hold's timing catches it. R4 is a timing property, and the scan shift,
  floorplan and cell audit checks need a built layout, so none of them has a
  fault.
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
- `make views` ran as part of `make signoff` in run clean_708df7c (each
  corner in its own session, about 6 minutes on 12 threads), and its
  models, abstract and constraints equal those of clean_92fd79d apart from
  dates. The views were not checked against the layout beyond the flow's
  own reports.
- The flow's stage targets decide by file dates, and the functional SDC is
  an input of synthesis, so an edited constraint file makes any stage
  target, `make own-checks` included, rebuild from synthesis. On a finished
  layout, check with `make -n` first, or run the own checks' steps through
  `$FLOW_HOME`'s `run` target, as was done for full_aac10d4 and
  full_8c7a2c6.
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
