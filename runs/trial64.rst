trial64: first placement at 64 destinations
===========================================

The first synthesis and placement of the whole block, at the planned 64
destinations, on a 205.6 x 146.9 um core sized from the plan's estimate of
6,000 um\ :sup:`2` of cells. The RTL was a version from before the first
commit of the repository. Synthesis of the committed RTL at 64 destinations
(``VERILOG_TOP_PARAMS = NUM_DEST 64``) gave the same 79,548 cells. The flow
settings were those of ``trial48``.

::

    cells            82746  (67007 without buffers, inverters and ties)
    cell area         9293.7 um2
    utilization       62.2 %  (cells, taps and macros over the core)
    slow setup core_clk  WNS    -60.8 ps  TNS     -620.2 ps
    slow setup fab_clk   WNS    105.7 ps  TNS        0.0 ps

Synthesis gave 79,548 cells, against the plan's estimate of 54,000. With
the flow's delay-driven mapping, each destination slice costs about 800
cells instead of 600, and the rest of the block about twice the estimate.
The core came out at 62% instead of 52%, and the cell count far above the
planned 48,000 placed cells.

Decision: set ``NUM_DEST`` from a run at 48 destinations (``trial48``) and
recompute the outline from its measured cell area.
