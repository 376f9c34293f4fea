r26: partition rebuilt to GDS with the shift-mode crossings repaired
====================================================================

The partition was built again from synthesis on 8 threads (``make -f
flow/flow.mk port-final``, commit b51bc16) after three changes to its
tree stage. The functional hold exceptions between ``clk_core`` and
``clk_eng`` are lifted in the flow after the tree, so that the hold repair
also meets the same-edge check that the shift mode gives these crossings
(r25 missed it by up to 56.9 ps). The hold margin went from 5 to 10 ps,
since detailed routing had taken 7 ps from r21's margin. The ASAP7 hold
cells (``HB1xp67`` to ``HB4xp67``), which the platform's ``*xp*`` pattern
bars, are freed for the repair after the tree.

The final layout carries 3,215 cells named by the hold repair: 2,997
``HB4xp67`` from the tree stage and 218 ``BUFx2`` from global routing,
where the hold cells are barred again. The log's RSZ-0032 lines count
insertions (368 and 218), not cells. r21's layout carried 4,155 plain
buffers. Detailed routing reached zero violations after eleven iterations and
71 minutes, against eight and 59 minutes in r22; eight violations (end of
line, spacing and one short on M2 and M3, at four places) took the last
four iterations.

::

    [INFO RSZ-0046] Found 3236 endpoints with hold violations.   (tree stage)
    [INFO RSZ-0032] Inserted 368 hold buffers.
    [INFO RSZ-0046] Found 190 endpoints with hold violations.    (global route)
    [INFO RSZ-0032] Inserted 218 hold buffers.
    [INFO DRT-0199]   Number of violations = 12510.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 165903 um.

.. list-table::
   :header-rows: 1

   * - figure
     - r21/r22
     - r26
   * - standard cells, area
     - 25,680, 3,657.1 um2
     - 24,727, 3,675.1 um2
   * - hold buffers (own check)
     - 4,155, 302.9 um2, 8.28%
     - 3,215, 321.8 um2, 8.76%
   * - SLVT share
     - 3.79%
     - 3.93%
   * - utilization of the core
     - 61.2%
     - 61.5%
   * - flow's final report, setup at SS
     - +14.2 ps
     - -0.2 ps (clock-gate enable)
   * - flow's final report, hold at FF
     - -2.2 ps
     - +7.1 ps
   * - ``clk_core`` insertion and skew at SS (own check)
     - 331.5 ps, 103.7 ps
     - 325.2 ps, 97.2 ps
   * - ``clk_eng`` insertion and skew at SS (own check)
     - 222.1 ps, 55.8 ps
     - 220.7 ps, 56.2 ps
   * - worst Gray-bus spread (own check)
     - 200.9 ps
     - 204.2 ps (``u_fifo_up.u_read_sync``)

The hold cells cut the buffer count by a fifth, but each is larger than a
plain buffer, and with the doubled margin and the shift-mode crossings the
hold-buffer area grew, so the share is further from its 8% limit. The
``clk_core`` skew still misses its 80 ps; its latest sink is the upstream
FIFO macro's read clock at 325.2 ps, hung on a register leaf after the
tree. The picture (``img/r26_wps_port.png``) shows the routed partition
over its placement density map.
