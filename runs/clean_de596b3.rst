clean_de596b3: release 1.1's layout from an empty work area
============================================================

Release 1.1's layout (run full_b9801b1) was made by runs that each
restarted at the first stage whose inputs had changed. This run rebuilt
it with the one command from nothing: ``make signoff`` on a fresh clone of
commit ``de596b3`` in a new folder, with an empty ``build/``, at the
default 12 threads, on a newly set-up machine, started at 20:20. Against
the release commit ``49f72b1``, ``de596b3`` changes the ECO's closing
script (commit ``e102bb0``: the constraints are read again after a clock
gate swap), the interface document, the README and run records.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - note
   * - synthesis to placement
     - 20:41
     - 69,291 cells synthesized (sign-off's count)
   * - clock tree and repair
     - 20:59
     - 18 min 30 s
   * - global route
     - 21:37
     - 38 min 16 s
   * - detailed route, fill
     - 23:16
     - 1 h 38 min, 30.2 GB
   * - timing ECO, final, bump feed points
     - 23:29
     - the same eight swaps as full_b9801b1
   * - whole sign-off run
     - 23:50
     - SIGNOFF PASS, 28 passed
   * - own checks, views, view checks, picture
     - 00:09
     - all pass, ``make`` exit 0

The detailed router went through the same counts as in run full_bc41601,
whose routes release 1.1 keeps, and ended with the same wire and vias:

::

   [INFO DRT-0199]   Number of violations = 32639.
   [INFO DRT-0199]   Number of violations = 5361.
   [INFO DRT-0199]   Number of violations = 4039.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 597123 um.
   Total number of vias = 888229.

The ECO printed the lines of run eco_e102bb0, ending with
``eco: 8 swaps at slow fast, SLVT share 19.1%`` and the S0 gate's enable
at +30.0 ps.

Sign-off
--------

``signoff run signoff/mca.toml -j 12 --record`` gave **SIGNOFF PASS** with
28 checks passed. The lock check was not applicable, since the clone's
folder has no locked limits beside it; frozen, antenna, rebuilt, levels
and record were not applicable as in run full_b9801b1. ``--record`` wrote
``runs/signoff.csv``, and the file is byte for byte the committed one, the
figures of run full_b9801b1:

::

   figures: bench_mpps=1000 bench_workload_start_ns=4031 bench_workload_end_ns=7531
   bench_latency_cycles=9 synth_cells=69291 die_area_um2=35492 core_area_um2=33861
   cell_area_um2=9082.3 wire_length_um=5.9712e+05 power_mw=94.043 period_ns=1
   setup_slack_ns=0.021863 hold_slack_ns=0.009292 timed_endpoints=30290 exceptions=10
   excepted_endpoints=200 max_delays_ns=1
   SIGNOFF PASS mca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own checks (cell audit of every stage, four-state simulation, scan
shift of the final netlist, scan chain and clock gating checks, clock
report at three corners and on its bad input, floorplan check), the views,
the view checks with their damaged copies and the picture all passed in
the same ``make signoff``.

Later commits
-------------

The clone was then brought to commit ``6d61572``, which adds the AHB-Lite
wait-state simulation and the core reset pulse check. ``make final`` there
kept every stage (``flow: finish kept, inputs unchanged``), so the layout
is also that of ``6d61572``. ``make reset-pulse-only reset-pulse-bad-only``
on it:

::

   reset_pulse: u_core_rst.g_stage[1].g_preset.u_stage/SETN needs 110.7 ps, gets 200.2 ps, slack 89.5 ps
   reset_pulse: u_core_rst.g_stage[0].g_clear.u_stage/RESETN needs 110.6 ps, gets 200.2 ps, slack 89.6 ps
   reset_pulse: u_core_rst_fab.g_stage[1].g_preset.u_stage/SETN needs 64.7 ps, gets 197.9 ps, slack 133.2 ps
   reset_pulse: u_core_rst_fab.g_stage[0].g_clear.u_stage/RESETN needs 59.3 ps, gets 197.9 ps, slack 138.5 ps
   reset_pulse: PASS, a 200.0 ps low pulse on core_rst_n meets every synchronizer reset pin
   ...
   reset_pulse: FAIL, 4 failures
   flow: the reset pulse check failed on the 30 ps pulse, as it must

Not compared
------------

Release 1.1's own build was on the machine that this one replaced, so the
files were compared through the recorded figures and the router's and the
ECO's lines, not byte for byte. The SHA-256 sums of the final DEF and
netlist, for later rebuilds:

::

   6e73b98efc017850959a2998ad9c5727c281e5cd092e10e7e46f629e799cff15  6_final.def
   d8176966d3fa46a3ddcced98dbdd836339b652c8a5c139eff583f27ef59be2cc  6_final.v

DRC ran on sign-off's default draw of 74 windows only; the seed draws of
release 1.1 were not repeated on this build.
