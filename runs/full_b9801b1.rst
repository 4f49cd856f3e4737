full_b9801b1: release 1.1's layout, the ECO with the clock gate swap
=====================================================================

This run is ``make signoff`` of commit ``b9801b1`` at the default 12
threads, in the work area of run full_bc41601, with no hand edit. Against
``bc41601`` it changes one flow script, ``flow/eco_close.tcl`` (commit
``a795263``): the ECO's setup mender may take the clock gate at the end of
a missing path one threshold faster, and keeps it only if the path gains,
no other endpoint falls below the setup target (3 ps) or its own lower
slack, and worst hold stays at the aim. Commit ``b9801b1`` also removes
the clock slew row from ``signoff/pending``, as sign-off of run
full_bc41601 asked.

The stamps kept every stage up to detailed routing, whose inputs had not
changed, so this run's layout is run full_bc41601's routes
(``runs/full_bc41601.rst``) with the ECO and the final stage made again.
The ECO and the final stage took 12 min.

The ECO
-------

::

   eco: 1 setup misses below 3 ps
   eco: u_in.u_s0_gate.u_icg from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
   eco: u_in.u_s0_gate.u_icg/ENA setup slack 45.5 ps
   eco: 7 hold slacks below 10 ps
   ...
   eco: u_table.g_bank[0].u_bank.s1_ce_q$_SDFF_PN0_/D hold slack 9.3 ps
   eco: 8 swaps at slow fast, SLVT share 19.1%

The ECO's own figure for the gate's enable, +45.5 ps, is 15.9 ps above
sign-off's for the same path (+29.6 ps at SS, in sign-off's timing facts).
The cause, found after this run (record eco_e102bb0): the ECO's port
delays counted from ``u_in.s0_group[4]/CLK``, which the swapped gate
clocks, so the reference moved earlier with the gate's faster clock.
Sign-off's figures are the ones that stand. The gain at SS (35.6 ps) is larger than the difference of the two
flavours' setup tables at this slew (14 ps); at TT the path gained 14.8 ps.
The faster gate clocks the S0
registers earlier, and the hold pass that follows found a new thin path
from them into the table's S1 stage, which it took from below that to
9.3 ps at the fast corner by one swap (``_120589_`` from SLVT to LVT) and
could take no further.

Sign-off
--------

``signoff run signoff/mca.toml -j 12 --record`` gave **SIGNOFF PASS** with
29 checks passed (frozen, antenna, rebuilt, levels and record not
applicable without ``--release``):

- setup +21.9 ps at SS, now on ``u_table.s4_fields_syndrome_q[5]`` to
  ``u_admit.depth_limits[29]``; ``in_valid`` to the S0 gate's enable is no
  longer the worst path at SS, and reads +170.7 ps at TT (run full_bc41601:
  +155.9 ps) and +242.9 ps at FF; +137.3 ps at TT and +153.4 ps at FF;
- hold +30.8 ps at SS, +19.7 ps at TT and +9.3 ps at FF in both modes, on
  ``u_in.s0_group[1]`` to ``u_table.g_bank[0].u_bank.s1_ce_q``, under the
  project's 10 ps aim (``signoff/pending`` row ``hold_ff``);
- clock slew at TT at most 30.3 ps; port registers within 40.4 ps of their
  clock's mean at SS (``u_in.s0_info[15]``, clocked by the swapped gate;
  run full_bc41601: 23.9 ps);
- worst data slew 282.4 ps at SS; DRC 0 on the default draw; IR drop
  1.95%; power 94.0 mW; clock skew 117.6 ps at SS;
- 78,138 placed cells, 9,082.3 um2 of cell area, 54.9% utilisation,
  597,123 um of wire.

The figures that it recorded are in ``runs/signoff.csv``. The own checks,
the views, the view checks and the picture ran after it in the same
``make signoff``.

DRC seeds
---------

After the release run, ``signoff run signoff/mca.toml --only drc --seed N
--out build/signoff/drc_seedN -j 2`` ran on this layout for seeds 2 and 3,
each with 0 violations (1,492 s and 1,659 s, beside CI); a first run of
seed 4 was stopped by hand after 29 minutes, unfinished. Later, beside
other runs, seeds 4 to 7 ran in full, each with 0 violations (1,523 s,
1,593 s, 1,477 s and 1,644 s). With the default draw, seeds 2 to 7 cover
202 of the die's 368 windows (``runs/full_b9801b1_drc_windows.txt``,
written by ``scripts/drc_windows.py``); the last two seeds drew 9 new
windows each.
