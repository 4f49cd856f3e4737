trial48_area: area-oriented ABC script
======================================

The same design at 48 destinations, with the flow's ABC area script
(``ABC_AREA = 1``) in place of its speed script, to see whether a different
mapping brings the cell count nearer the planned 48,000.

::

    synthesis  76725 cells
    cells      79433  (60942 without buffers, inverters and ties)
    cell area   7885.0 um2
    SLVT share  19.5 %
    slow setup core_clk  WNS    -27.3 ps  TNS      -55.8 ps

The area script gave 10,000 more cells than the speed script at the same
size (``trial48``: 66,681 synthesized), for about the same area and a
similar worst slack. Its ``map -B 0.9`` step and the buffering that follows
it leave many small buffers and gates.

Decision: keep the speed script (``ABC_AREA = 0``).
