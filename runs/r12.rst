r12: CI checks on the new outlines
==================================

The CI flow was run twice: once from an empty build folder, in a copy of
the work tree, and once in the work tree with the partition's placement
current. Both passed. The placed database from the empty folder was
identical to r09's (the same hash after detailed placement), so the flow
repeats itself exactly on one machine.

::

    ci_checks: 0 failures
    ci_checks: 0 failures
    check_floorplan: 0 failures
    real	13m18.626s

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make ci-flow``, empty build folder (synthesis to placement, checks)
     - pass
     - 13 min 19 s
   * - ``make ci-flow``, placement current
     - pass
     - 2 min 5 s
   * - ``make check-floorplan-selftest``
     - pass (the mirrored copy fails on ``macro_orientation`` only)
     - 22 s
   * - early sign-off, ``wps_port`` on r09's placement
     - SIGNOFF PARTIAL, 5 passed
     - 67 s
   * - early sign-off, ``wps_top`` on its netlist, new SDC
     - SIGNOFF PARTIAL, 4 passed
     - 96 s

Of the 13 minutes, synthesis took about 2, the floorplan 2.5 (most of it
the first step, with the scan swap), global placement 3 and the placed
checks 2. The early runs were started with four jobs beside a placement of
the top. Not run here: the function checks of CI, which other work owns.
