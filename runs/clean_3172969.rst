clean_3172969: no router marker, no hand edit, 12 threads by default
======================================================================

Commit ``3172969`` changed three things in the flow and was built with
``make signoff`` from a clean checkout in the work area, at the new default
of 12 threads:

- ``NAND5xp2`` is left out of the implementation (synthesis and every
  repair). Its Y pin has its M1 bar 9 nm from the cell edge, half the M1
  spacing, so a via pad on it reaches the edge and clashes with any
  abutting pin that lies 17 nm from its own edge. The wire ECO and its edit
  list, which fitted only the routing of clean_708df7c, are gone.
- ``FLOW_THREADS`` defaults to 12, the count at which the released layout
  is built.
- The HB delay cells are hidden from slew, load and setup repair and given
  back for hold repair (``flow/repair_cells.tcl``).

Its sign-off failed on one setup path by 1.03 ps. Commit ``8ca7a1e`` gave
the ECO a clock-side swap for such paths, and ``make signoff`` of
``8ca7a1e`` in the same work area redid the ECO, the final stage, the
sign-off run, the own checks, the views and their checks. The stages before
the ECO have the same inputs in both commits, so make left them as they
were.

Router markers
--------------

The cells with facing M1 pins of abutting cells, from
``scripts/edge_pins.py`` (pairs 34 nm apart or closer):

::

   clean_708df7c, final database
   edge_pins: 66 abutting pairs with facing M1 pins 34 nm apart or closer
   edge_pins:  26 nm      2  MAJIxp5/Y | NAND5xp2/Y  e.g. _127805_ _127823_ at 151.254 92.070
   edge_pins:  27 nm     11  NAND2xp5/Y | NAND5xp2/Y  e.g. _088502_ _088503_ at 31.158 101.520
   ...
   clean_3172969, final database
   edge_pins: 2 abutting pairs with facing M1 pins 34 nm apart or closer
   edge_pins:  34 nm      2  MAJIxp5/Y | NOR5xp2/Y  e.g. _129495_ _129499_ at 55.566 78.300

In clean_708df7c all 66 pairs under 35 nm had a ``NAND5xp2`` on the right,
with 22 different masters on the left, and every other pair of the design
was 35 nm apart or more. The marker of that run sat on one of the two
``MAJIxp5`` pairs at 26 nm. The router's markers after each iteration:

.. list-table::
   :header-rows: 1

   * - run
     - markers after iterations 0, 1, 2, 3, ...
     - iterations
     - time
   * - clean_708df7c
     - 36,868, 6,420, 5,012, 246, 30, 10, 9, 9, then 1 in every one of the
       next 52 iterations (2 in three of them)
     - 64, one marker left
     - 2 h 26 min
   * - clean_3172969
     - 31,328, 4,961, 3,809, 86, 4, 4, 0
     - 7, no marker
     - 1 h 31 min

Delay cells
-----------

``scripts/delay_cells.py`` counts the HB cells by the repair that placed
them:

::

   delay_cells: 6_final.odb: 4585 HB4xp67 (hold), 27 HB1xp67 (wire), 2 HB1xp67 (load_slew)   (clean_708df7c)
   delay_cells: 3_place.odb: none                                                            (clean_3172969)
   delay_cells: 5_1_grt.odb: 4575 HB4xp67 (hold)                                              (clean_3172969)
   delay_cells: 6_final.odb: 4575 HB4xp67 (hold)                                              (clean_3172969)

Every HB cell of the new layout is a hold buffer.

Timing
------

Global route ended with no overflow and 715,663 um of wire (786,190 um in
clean_708df7c), at setup +10.24 ps. On the routed database the ECO's
threshold swaps left one path at -1.03 ps at SS, and the first sign-off
run of ``3172969`` failed on it alone:

::

   FAIL  slack        38 of 39 items passed, 188 s
           fail setup/func/SS: -0.001026 ns (at least 0), u_table.s4_fields_syndrome_q[5]$_DFF_P_/QN to u_admit.depth_limits[41]$_DFF_P_/D; 1 of 14848 endpoints miss, by 0.001026 ns in all
   SIGNOFF FAIL mca (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every cell of its data path was already SLVT. The launching registers'
clock arrived at 492.3 ps, behind the S4 data gate and its subtree, and the
capturing S5 registers' at 394.5 ps, so the clock took 98 ps from the path.
The ECO of ``8ca7a1e`` swaps the clock buffers at the ends of such a path,
the launching side one step faster or the capturing side one step slower,
and keeps a swap only while the path gains, the design's worst setup slack
does not fall and its worst hold slack stays at the 10 ps aim:

::

   eco: 3 setup misses below 3 ps
   eco: clkbuf_3_4__f_u_table.s4_data_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   eco: clkbuf_3_5__f_u_table.s4_data_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   eco: u_admit.depth_limits[41]$_DFF_P_/D setup slack 5.2 ps
   eco: 9 swaps at slow fast, SLVT share 20.2%
   worst slack max 5.24
   worst slack min 10.02

The second sign-off run, of ``8ca7a1e`` with its seven faults:

::

   PASS  slack        39 of 39 items passed, 174 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 97 s
   SIGNOFF PASS mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - clean_708df7c
     - clean_3172969
   * - setup SS / TT / FF
     - +5.4 / +129.8 / +148.6 ps
     - +5.2 / +137.4 / +153.4 ps
   * - hold SS / TT / FF
     - +21.2 / +16.7 / +10.2 ps
     - +25.3 / +15.6 / +10.0 ps
   * - shift mode setup, SS
     - +4.38 ns
     - +4.42 ns
   * - placed cells, final
     - 79,564
     - 77,909
   * - cell area
     - 9,223 um2
     - 9,084 um2
   * - wire length
     - 653,142 um
     - 592,207 um
   * - router markers, DRC
     - 1 (mended by the wire ECO), 0
     - 0, 0
   * - IR drop VDD / VSS
     - 1.95% / 1.81%
     - 1.95% / 1.81%
   * - power, workload
     - 93.8 mW
     - 93.7 mW
   * - ``core_clk`` skew (sign-off's figure)
     - not recorded
     - 115.7 ps

What did not improve: setup at SS is still thin, and the clock skew that
takes it is the open item of ``clock_708df7c.rst`` and
``gates_3172969.rst``. The clock-side swap trades slack between the paths
that share the two leaves, within the guards above.

Own checks and views
--------------------

Every own check passed on the final layout: the cell audit of every stage
(SLVT 26.3% synthesized, 19.2% placed, 20.2% final), the four-state reset
simulation (60 passed, 0 failed, with plain and with strict clock gates),
the scan shift simulation of the final netlist and the chain check (eight
chains of 849 to 850 flip-flops), the clock gating check (6,617 of 6,808
behind 191 gates), the clock report at three corners and on its bad
input, which failed as it must, and the floorplan check (1,681,619 wire and
via shapes clear of the keep-out, 459 pins).

::

   clock report, slow corner, 6_final.odb
   clock        sinks    min ps   mean ps    max ps   skew ps   slew ps     ports    port ps
   core_clk      6693     378.9     436.2     494.6     115.7      65.7       358      +24.3
   fab_clk        115     412.7     425.2     429.8      17.1      19.1        85      -12.5

The hand-off views were written with sign-off's functional constraints
(``scan_en`` tied to 0), and the view checks and their bad inputs ran on
them. In this run the view check targets wrote the views again before
checking them, twice, from the same final database, and the checks read
the last of them. The timing model check then failed at every corner on
the scan ports, which have no arcs once ``scan_en`` is tied to 0. Commit
``b20bbc1`` gives that reason in the check, and ``make view-checks`` and
``make view-checks-bad`` of it passed on the same views:

::

   timing_model: out_valid       clock_to_output latest out_valid rise into 5 fF: model   755.0 ps, block   742.5 ps; largest difference +12.5 ps over 2 arcs
   timing_model: PASS: slow corner, every port has its arcs or a reason, the four arcs are within 3% (at least 5 ps) of the block
   abstract: PASS: 461 pins and the size match the final DEF, and the 459 signal pins follow the notes' edges, layers and order
   netlist: PASS: the netlist holds the database's 77927 instances that are not physical-only, all on the approved list
   flow: every view check passed

``make signoff`` now has the checks take the views it has just written.
