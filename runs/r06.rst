r06: first CI flow runs
=======================

The first three runs of the CI flow on the placed partition failed, each
for a fault that the checks were written to catch.

::

    Warning: There are 5047 unconstrained endpoints.
    FAIL  2606 supply pins on no net
    Warning: There are 2 unconstrained endpoints.

The 5,047 endpoints were the scan enables. The flow leaves ``scan_en`` and
``test_mode`` free, so that scan paths get hold repair, and they had no
input delay. Both now have 400 ps against ``clk_core`` in func at both
levels. The 2,606 supply pins belonged to repair and port buffers that
placement added after the grid had been connected, so
``connect_supplies.tcl`` runs after detailed placement and after the repair
that follows the tree. The last two endpoints were the engine reset
synchronizers' first stages, which had no input delay on ``rst_eng_n``. It
now has one, and keeps its bound of one period and its cut hold check.

In shift mode the check reported every register behind a clock gate as
unclocked, because with SE held at 1 OpenSTA passes no edge through the
ICG. Sign-off times those registers, so the shift pass now checks only that
the SDC names existing objects.

.. list-table::
   :header-rows: 1

   * - check
     - first
     - second
     - third
     - r07
   * - unconstrained endpoints, func
     - 5,047
     - 55
     - 2
     - 0
   * - supply pins on no net
     - 2,606
     - 0
     - 0
     - 0

Not checked: timing after the tree.
