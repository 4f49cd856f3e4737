ci_051cd7c: the committed flow from a clean checkout
====================================================

``bash .ci/run`` on a fresh clone of commit ``051cd7c``, with an empty
``build/``. It is the first run with the exact pin order of the integration
notes (``set_io_pin_constraint -group -order`` on each edge); ``trial48``
had the same pin sides but let the placer order the pins.

::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 126 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 61 s
    PASS  exceptions   3 of 3 items passed, 62 s
    PASS  sdc          23 of 23 items passed, 62 s

    placement  cells   69321  (56054 without buffers, inverters and ties), area   7828.2 um2, SLVT 15.3%
    utilization 52.6% (cells, taps and macros over the core)
    slow setup core_clk  WNS    -19.5 ps  TNS     -186.4 ps
    slow setup fab_clk   WNS    100.4 ps  TNS        0.0 ps

    check_floorplan: 81168 wire and via shapes checked against the keep-out
    check_floorplan: 459 signal pins checked
    check_floorplan: 3_place.odb meets the floorplan targets

The whole run took about 32 minutes, 3 of them for the functional checks. The lock check reads "not applicable" in this clone, because no locked
copy of the limits lies beside it; CI has one.

With the pins in order, the worst core slack improved from -29.8 to -19.5
ps and the total from -334 to -186 ps; the worst path is still the S5 slice
check. The mutation run left one survivor of 50, a clock-gate enable of the
table path held on, which changes nothing at the ports.
