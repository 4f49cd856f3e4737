ci_cf59461: slice paths after the pool fix
==========================================

``bash .ci/run`` on a fresh clone of commit ``cf59461``, which changed the
pool's release mask (gated by its enable, for the four-state reset check).
Every check passed, but the placed worst slack moved from -19.5 to -58.0 ps.

::

    placement  cells   69565  (56270 without buffers, inverters and ties), area   7859.1 um2, SLVT 15.5%
    slow setup core_clk  WNS    -58.0 ps  TNS     -471.4 ps

    Startpoint: u_update.g_group[4].crd_amount_group_q[1]$_DFF_P_
        2    2.1   47.2  108.5  108.5 v u_update.g_group[4].crd_amount_group_q[1]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
       26   24.0   33.9   45.0  153.5 v place21225/Y (BUFx10_ASAP7_75t_L)
       21   15.2   49.6   57.8  211.3 v place21223/Y (BUFx3_ASAP7_75t_L)
       ...
                                 -58.0   slack (VIOLATED)

The pool change itself is not on the path. The worst path starts at a
group's return amount register, which feeds the credit adders of eight
slices, 47 loads for each bit, through two buffers that take 100 ps before
the first gate. The mapping of the slice logic moved slightly with the new
netlist, and this fan-out left no margin for it.

Fix: returns and dequeues are registered beside groups of four slices
instead of eight (commit ``2457c53`` onward), which halves the fan-out of
each amount bit for 108 more flip-flops.
