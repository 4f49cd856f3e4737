ci_4da0b0e: the counter read-back mux across the array
======================================================

``bash .ci/run`` on a fresh clone of commit ``4da0b0e`` (the admitted bit as
a late select of the slice counters). Every check passed. The slice
counters improved from -60.3 to -25.0 ps, but the worst path moved to the
CREDIT and DEPTH read-back, at -209.6 ps, and the S5 check read -95.4 ps.

::

    synthesis  cells   68695  (57832 without buffers, inverters and ties), area   7284.8 um2, SLVT 26.4%
    placement  cells   70973  (57832 without buffers, inverters and ties), area   8063.7 um2, SLVT 18.8%
    slow setup core_clk  WNS   -209.6 ps  TNS    -1654.1 ps

    Startpoint: u_regs.addr_q[3]$_DFF_P_
        4   22.1   89.9   70.2   70.2 ^ u_regs.addr_q[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        5   18.9   60.0   89.4  159.6 ^ place19953/Y (BUFx5_ASAP7_75t_L)
       33   24.4  154.9   98.0  257.7 ^ place19940/Y (BUFx2_ASAP7_75t_L)
       42   30.4  131.9   90.0  347.7 ^ place19939/Y (BUFx3_ASAP7_75t_L)
       ...
    Endpoint: u_regs.rb_data_q[4]$_DFF_P_
                                -1153.5   data arrival time
                                 -209.6   slack (VIOLATED)

The read-back is one 48-way mux of 30 bits spread over the whole slice
array, with its select fanned out to every slice and its result carried
back to the register block, all in one cycle. Earlier placements happened
to keep it short enough; this one did not. The S5 path of this run carries
four wire buffers in series (about 160 ps), so the slice logic was placed
more spread out than before; the synthesized SLVT share also rose to 26.4%.
Placed slack with ideal clocks moves by 50 to 100 ps between these runs for
small netlist changes, so the runs are compared by their worst paths, not
by WNS alone.

Fix (the next commit): the read-back mux is registered in two levels, first
within each group of eight slices and then between the groups, and the
register block waits one more cycle for a CREDIT or DEPTH read.
