full_8954610: bounded scan enable and buffered clock pin, to detailed routing
===========================================================================

The full-size design of commit ``8954610`` run with ``make final`` on 8
threads, on a new machine with an empty ``build/``. Against run
full_569b860 it bounds ``scan_en`` at 5 ns in the flow's constraints, drives
the ``core_clk`` port net with a ``BUFx12`` at the pin, and lets the SRAM
clock pins join any ungated leaf, clock gates included. Synthesis to global
route took 52 minutes. The run was stopped in the second pass of detailed
routing, because it and run full_aac10d4 routed side by side and together
used all 47 GB of memory (27 GB and 21 GB). Detailed routing of this design
needs a machine of its own.

::

    placement  cells   70846  (57319 without buffers, inverters and ties), area 8101.0 um2, SLVT 17.6%
    utilization 52.0% (cells, taps and macros over the core)
    slow setup core_clk  WNS    -53.8 ps  TNS    -1289.2 ps      (placed, ideal clocks)
    [INFO RSZ-0032] Inserted 3482 hold buffers.                    (after the tree)
    global route report_wns   wns max -35.28
    global route report_tns   tns max -182.95
    max slew violation count 3, hold violation count 0
    Total          4165902       1064369           25.55%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 33706.                (first pass)

The bound on ``scan_en`` removed the -1175 ps of run full_569b860: placed
timing is back to the slice counters (-53.8 ps, charge to depth) and the
S5 check (-33.5 ps), with the S6 admission loop at +34.0 ps and the S2
bank read at +380.4 ps (``3_mca_stage_paths.rpt``), and the hold repair after the tree now inserts 3,482
buffers. In run full_aac10d4 the hold repair's count restarted within
one call (about 2,800 buffers, then a last line of 122), so the 7 of run
full_569b860 may have been such a last line. Its log is gone with the old
machine, so that total is unknown. Global route has no overflow.

The worst path at global route, ``fab_rst_n`` to ``ahb_hreadyout`` (-35.3
ps), is 70 ps from pin to pin. Its input delay was referred to the mean
register arrival, which started it 166 ps late against a bound that ignores
clock latency. The reset pins are now referred to the ideal edge in both
modes, and the same database then meets the path by 130 ps. The shift mode
had given the reset pins the 3 ns input budget on top of the 1 ns bound, a
miss of 2.6 ns at the synchronizers. A first fix, the ideal edge there too,
failed the early sign-off run of CI (``sdc``: every input needs its 3 ns in
shift mode; ``constrained``: ``fab_rst_n`` to ``ahb_hreadyout`` timed with
its hold cut). Shift mode now holds both resets inactive by case analysis,
as a tester does, and the early run passes on the placed database.

The own clock report at the typical corner found the SRAM clock pins, hung
on leaves up to 57 um away, at slews up to 255 ps, and the scan lockup latch
at 139 ps. Each SRAM now has a ``BUFx4`` beside its clock pin (run
full_aac10d4), and the latch is placed beside the flip-flop that clocks it.

The next setup misses after the tree are clock-gate enables
(``u_regs.u_icg_deq``, ``u_in.u_s0_gate``, the output queue's entry gates)
and the output queue's read registers, by 14 to 30 ps with placement
parasitics. A clock gate is clocked at the leaf level of the tree, about
150 ps ahead of the flip-flops behind it, so its enable has that much less
of the cycle.
