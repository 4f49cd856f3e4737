clean_3c2c8c3: make signoff from a fresh clone
==============================================

``make signoff FLOW_THREADS=12`` on a fresh clone of commit ``3c2c8c3``,
with an empty build folder, started at 15:23 on the day of run
full_60325d1's second and third ECOs. Its detailed routing was held
(SIGSTOP) for 53 minutes while a routing trial on full_60325d1 ran, since
two routings do not fit in memory together. That commit has the ECO of
``b3830b7``, which reads the constraints before extraction.

It rebuilt run full_60325d1 exactly, stage by stage:

.. list-table::
   :header-rows: 1

   * - figure
     - full_60325d1
     - clean_3c2c8c3
   * - legalized half-perimeter length
     - 516,224.5 um
     - 516,224.5 um
   * - global route wire length, overflow
     - 786,190 um, 0
     - 786,190 um, 0
   * - worst slack at global route, after repair
     - -27.02 ps
     - -27.02 ps
   * - detailed routing markers
     - 1, M1 between ``_025309_`` and ``_025315_`` at 73.963 111.446 um
     - the same
   * - ECO of ``b3830b7``, its own report after the swaps
     - -869.97 ps setup, -7.65 ps hold
     - the same
   * - whole sign-off run on the final layout
     - SIGNOFF FAIL (with that ECO)
     - SIGNOFF FAIL, 23 passed
   * - setup, func, SS
     - -7.268 ps, 1 endpoint
     - -7.268 ps, 1 endpoint
   * - signal slew, SS
     - 3 pins over, worst 0.336 ns
     - the same
   * - clock slew, TT
     - 60.67 ps, 1 pin
     - the same

::

    [INFO DRT-0198] Complete detail routing.
    Elapsed time: 3:15:59[h:]min:sec. CPU time: user 79154.20 sys 1170.95 (683%). Peak memory: 30892508KB.

The elapsed time of detailed routing includes the 53 minutes it was held.

The sign-off run's other failures are the pending rows of commit
``3c2c8c3`` that nothing failed under (port skew and the M4 marker).
``make own-checks`` then ran in the same command: the cell audit of every
stage (SLVT 27.1% synthesized, 21.5% final), the four-state reset
simulation (60 passed, 0 failed), the scan shift simulation and the chain
check (849 to 850 flip-flops), the floorplan check and the clock report's
bad input passed, and the clock report failed at the typical corner on the
same clock pin as sign-off:

::

    clock_report: FAIL: core_clk: clock slew 60.7 ps is over 60 ps
    Command exited with non-zero status 2
    Elapsed (wall clock) time (h:mm:ss or m:ss): 5:00:59

``make signoff`` thus ran end to end from a clean checkout in 5 hours,
53 minutes of it held, and failed on the misses that commits ``936888b``
and ``4e31ef8`` mend in run full_60325d1. Those commits have not been run
from a clean checkout.
