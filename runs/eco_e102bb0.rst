eco_e102bb0: the ECO's reading of a clock gate's swap
=====================================================

This run is ``make final`` of commit ``e102bb0`` in a copy of run
full_b9801b1's work area, at the default 12 threads. The stamps kept
synthesis, floorplan, placement, the clock tree and the routes; only the
ECO stage, whose script ``flow/eco_close.tcl`` changed, and the final stage
ran (about 13 minutes, beside other runs). Sign-off did not run on it, since
its layout is run full_b9801b1's, as shown below.

Cause
-----

The port delays in the constraints count from the clock pin of one
register, the one nearest the mean clock arrival when the file is read.
An OpenROAD session on run full_b9801b1's ECO database, with the slow and
fast corners loaded as in the ECO's pass, chose ``u_in.s0_group[4]/CLK``,
which the S0 clock gate clocks. With that gate in RVT and the file read,
``in_valid`` to the gate's enable read -5.2 ps; with the gate swapped to
LVT, +45.5 ps, because the reference moved earlier with the gated clock;
with the file read again, +30.0 ps. A session with the slow corner alone
chose ``g_dest[20].g_slice.u_dest.depth[8]/CLK`` and read -6.0, +27.0 and,
read again, +29.6 ps, sign-off's figure. The analysis scripts are not
committed.

Commit ``e102bb0`` reads the constraints again after each swap of a clock
gate or a clock buffer in the setup pass, and after undoing it.

Result
------

The ECO made the same eight swaps as in run full_b9801b1 and now reads
the gate's enable at +30.0 ps:

::

   eco: 1 setup misses below 3 ps
   eco: u_in.u_s0_gate.u_icg from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
   eco: u_in.u_s0_gate.u_icg/ENA setup slack 30.0 ps
   eco: 7 hold slacks below 10 ps
   ...
   eco: 8 swaps at slow fast, SLVT share 19.1%
   worst slack max 21.86
   worst slack min 9.29

Its ``5_4_eco_swaps.tcl``, ``6_final.def``, ``6_final.v`` and
``6_final.sdc`` are byte for byte those of run full_b9801b1. ``6_final.spef``
differs only in its date line, and ``6_final.gds`` only in its 299 date
records (one library and 298 structure headers), read record by record.
Release 1.1's layout is therefore also the layout of the flow at
``e102bb0``.
