trials_e7ad30d: port registers, clock slew, slew pins and the pool SRAM marker
==============================================================================

These trials decided the flow of commits ``dcbf2b6`` to ``e7ad30d``, which
answer the four misses of run full_8c7a2c6. One is a partial sign-off run
on the layout of full_8c7a2c6, the others stopped at the clock tree or at
global route. The run that followed them is full_60325d1.

Scan chain heads as port registers
----------------------------------

The register that set the port skew of full_8c7a2c6,
``g_dest[5].g_slice.u_dest.credit[11]``, is the first flip-flop of scan
chain 2. The functional SDC gave ``scan_in`` a 450 ps input delay, so
sign-off counted the 8 chain heads as port registers (365 against the own
report's 358). Commit ``dcbf2b6`` makes the paths from ``scan_in`` false in
functional mode. ``signoff run --only clocks,sdc,constrained,exceptions``
on the same layout, with only the SDC changed:

.. list-table::
   :header-rows: 1

   * - item
     - full_8c7a2c6
     - with the false path
   * - port registers, ``core_clk``
     - 365
     - 358
   * - port skew, SS
     - 110.4 ps, ``g_dest[5]...credit[11]`` late
     - 51.3 ps, ``u_update.deq_amount_q[4]`` early
   * - port skew, TT and FF
     - 85.6 ps and 70.5 ps
     - pass
   * - sdc, constrained, exceptions
     - pass
     - pass

Clock slew
----------

All 53 clock pins over 60 ps at the typical corner sat on seven leaf nets
whose buffer lay 36 to 75 um from the farthest sink. In the small gated
trees the tree builder leaves the leaf buffers at the branch points of an
H-tree, not among their sinks. The flow moved only leaves whose way to the
sinks crossed an obstacle. Moving every leaf more than 10 um from its
sinks' centroid moved 84 leaves in a first trial. The worst leaves stayed,
because the tree builder hangs balancing loads (inverters with a free
output, ``clkload*``) on them, which the flow took for a further tree level.
With those loads moved along, 222 to 226 leaves move.

Slew pins
---------

The 18 pins over 320 ps in full_8c7a2c6 are on two nets that straddle the
keep-out, an ``INVx2`` with 15 loads (``_060827_``) and a ``NAND2xp5`` with
2 loads 22 um apart (``_061980_``). Five of the pins were already over the
limit in the global route report, at 363 ps, after the timing repair that
follows the slew repair. Commit ``4048754`` repairs slew and load once more
at the end of global route.

Pool SRAM marker
----------------

The M4 marker at 203.180 23.784 um lies between the pin ``rd_out[0]`` of
``u_pool.u_word_b``, 48 nm above that SRAM's lower edge, and the
obstruction of ``u_pool.u_word_a`` directly below. The two SRAMs were
abutted. Commit ``36212e4`` leaves eight rows between them.

Trial on the new placement
--------------------------

The floorplan change placed the design again: 516,224 um legalized
half-perimeter length, against 531,372 um in full_8c7a2c6. A trial with
leaf moves and port balancing at leaves alone went through global route:

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - mean register arrival, SS, placement parasitics
     - 531 ps
   * - port registers after balancing, SS / FF / TT
     - -27.5 / -33.2 / -28.5 ps
   * - clock slew, TT, placement parasitics
     - 55.8 ps
   * - setup WNS before and after global route repair
     - -236.6 ps and -42.8 ps
   * - violating endpoints after repair
     - 2, at ``u_in.u_s0_gate.u_icg/ENA``
   * - slew violators after the new slew repair
     - 1 net, 434 ps

Both misses have one cause. Placement put the input stage's clock gate at
x = 158 um, next to the table access logic that shares its enable, and
123 um east of the input registers at the west edge. The path from
``in_valid`` crossed the core to the gate, and the gate drove its tree root
back across it. Commit ``e7ad30d`` places every clock gate at the centroid
of its flip-flops before the tree is built (191 gates, 16.9 um on average),
and delays a gate's clock input, not its leaves, where every port register
behind it is early.

Run full_60325d1, of commit ``60325d1``, reads at the clock tree stage with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - full_60325d1
   * - mean register arrival, SS
     - 531 ps
     - 415.5 ps
   * - clock skew, SS
     - 138.5 ps
     - 116.2 ps
   * - port registers, SS / FF / TT
     - -27.5 / -33.2 / -28.5 ps
     - +25.2 / +12.9 / +17.4 ps
   * - clock slew, TT
     - 55.8 ps
     - 51.1 ps
   * - setup and hold after the clock tree repair
     - -39.2 ps, -22.7 ps
     - +30.0 ps, +12.5 ps (30 ps and 15 ps margins)

Run full_60325d1 after the clock tree
-------------------------------------

Global route ended with setup -27.0 ps and no slew violator after the new
repair (one net was buffered by it). Detailed routing left 1 marker, an M1
spacing between ``_025309_`` and ``_025315_`` at 73.963 111.446 um; the
pool SRAM marker is gone. The ECO read, on the extracted wires:

::

   eco: before repair
   worst slack max -40.54
   worst slack min -19.24
   tns max -860.11
   eco: 204 hold misses
   [WARNING STA-0363] pin 'pool_rsp_bitmap[16]' not found.
   [ERROR STA-0511] find_timing_paths command failed.

The hold pass looked an output port up as a pin. Commit ``b3830b7`` looks
ports up as well; it was not run in this session, so the ECO, the final
layout, the clock slew and port skew on routed wires, and the sign-off run
of full_60325d1 are all still to come.

Not checked
-----------

The trial layouts were not routed, and the placement parasitics at the
clock tree stage are not the routed ones that sign-off reads. The slew
repair after global route and the pool channel are judged only in
full_60325d1.
