release_49f72b1: the release run of release 1.1
===============================================

This run is ``signoff run signoff/mca.toml --release -j 12`` on commit
``49f72b1``, on the build of run full_b9801b1 (``runs/full_b9801b1.rst``)
with ``runs/signoff.csv`` as committed, which holds the figures that
run's ``make signoff`` recorded. Nothing was built again for it. It took
21 min at 12 threads, beside DRC seed runs at 2 threads.

It gave **SIGNOFF PASS** with 30 checks passed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  slack        39 of 39 items passed, 181 s
   PASS  clocks       13 of 13 items passed, 464 s
   PASS  drc          3 of 3 items passed, 717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       13 of 13 items passed, 348 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in run full_b9801b1, with the same figures:
setup +21.9 ps at SS, hold +9.3 ps at FF in both modes, 78,138 placed
cells. The record check found the run's figures equal to the committed
ones, and the faults check ran all 13 faults, the three that damage files
of the finished layout among them.

The ``hold_ff`` row of ``signoff/pending`` is the project's own (the
10 ps hold aim at FF), which sign-off does not judge; it stood in place
during the run.
