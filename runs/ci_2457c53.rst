ci_2457c53: the admitted bit was early in the counter adders
============================================================

``bash .ci/run`` on a fresh clone of commit ``2457c53`` (returns and
dequeues in groups of four slices). Every check passed. The group fan-out
no longer limits the S5 check (-15.1 ps), but the slice counters became the
worst path at -60.3 ps.

::

    placement  cells   67200  (55252 without buffers, inverters and ties), area   7716.6 um2, SLVT 16.5%
    slow setup core_clk  WNS    -60.3 ps  TNS     -919.6 ps

    Startpoint: u_admit.keep$_SDFF_PN0_
       10   57.1  192.6  120.3  120.3 ^ u_admit.keep$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
       15   15.5   52.4   89.9  210.2 ^ place19072/Y (BUFx5_ASAP7_75t_L)
       45   48.2   87.4   53.2  263.5 ^ place19069/Y (BUFx8_ASAP7_75t_L)
        6    3.8   79.4  130.7  394.2 v _110564_/Y (NOR3x1_ASAP7_75t_R)
       ...
    Endpoint: g_dest[40].g_slice.u_dest.depth[12]$_SDFF_PP0_
                                 -60.3   slack (VIOLATED)

``keep`` reaches all 48 slices through two buffers and arrives 264 ps into
the cycle. The slice used it to mask the charge at the input of the counter
adders, so the whole add followed it. The plan has ``keep`` meet only late
selects in the slices.

Fix (commit after ``2457c53``): each slice forms its counters both with and
without the charge, and its own admitted bit selects between them at the
register. The function is unchanged; the bench and the four-state check
pass.
