r45: third clock tree of the top and its global route
=====================================================

The tree was built again on r42's placement with the flow-only constraints
of c4a7092, which also hold ``test_mode`` low, and the stage was routed
globally. The tree and the SRAM leaves are r44's. After the SDC was read
again, two setup endpoints missed and hold repair met its 10 ps margin with
4,702 buffers. The global route ended without overflow after 10 extra
iterations, with 831,171 um of wire on 36,605 nets. Repair at global route
added 212 buffers for slew and 31 hold buffers, and the stage finished in
20 min 39 s with 34,339 standard cells.

::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% | -123.143 |  -122929.0 |     -225.5 |      2 | u_reset_sync_core.stage1$_DFF_P_/D
        final |      52 |    4702 |            0 |    +0.5% |  10.001 |   0.000 | u_fabric.line_access_linear[7]$_DFF_P_/D
    Total          7567726       1319321           17.43%             0 /  0 /  0
    [INFO RSZ-0046] Found 1483 endpoints with hold violations.
        final |       0 |      31 |            0 |    +0.2% |   4.476 |   0.000 | u_fabric.gen_request[0].data[18]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    report: slow tns -283.2
    report: slow wns -152.3
    report: slow worst hold 16.7
    report: fast tns 0.0
    report: fast wns 217.8
    report: fast worst hold 4.5
    report: standard cells 34339, taps 16138, cell area 4537.0 um2, utilization 64.6%

The report was taken from the global-route database with global-route
parasitics, on 4 threads. Two paths from ``rst_core_n`` miss setup at SS:
-152.3 ps into ``u_reset_sync_core.stage1`` and -130.0 ps into the bypass
gate ``_32306_``, where the path now ends because ``test_mode`` is held
low. The reset's 400 ps input delay counts from the registers' mean clock
arrival, 767.3 ps after the edge, against a one-period bound that ignores
clock latency. The reset only enters a two-flop synchroniser, and its
bound is meant to hold the raw reset to about one period, not to count from
the tree. The SDC is to give the resets no input delay from the next commit
on. This layout keeps the SDC that it was built with.
Every other path meets setup except one ``clk_core`` path at -0.8 ps, from
``u_port6`` (clock at its pin at 438.6 ps) into
``u_fabric.line_burst_eligible[6]``.

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_reset_sync_core.stage1$_DFF_P_
                          400.0 1167.3 ^ input external delay
                         1111.0 1111.0   max_delay
                                -152.3   slack (VIOLATED)
    _32306_/A2 (OA21x2_ASAP7_75t_R)      1111.0 1241.0 -130.0 (VIOLATED)
    u_fabric.line_burst_eligible[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1775.9 1776.7   -0.8 (VIOLATED)

The tree balances the top's registers against the partitions' internal
insertion delay, which the views give as up to 286.4 ps at the slow corner.
A diagnosis session on this run's tree database (placement parasitics)
shows the register tree behind twelve BUFx12 delay buffers
(``delaybuf_66`` to ``delaybuf_77``) ahead of ``clkbuf_regs_0``. The
partition pins, on the macro tree, are reached much earlier. In that
session the endpoint that stalled r44's hold repair,
``u_scoreboard.row_end[47]``, meets hold with +49.8 ps at SS and +2.1 ps
at FF. Its clock arrives at 774.8 ps at SS, and ``u_port4/clk_core`` at
357.5 ps.

The report's clock figures at SS follow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - arrival at the partitions' ``clk_core`` pins
     - 416.6 to 470.0 ps
   * - arrival at the SRAM clock pins
     - 844.5 to 970.0 ps
   * - ``clk_core`` setup skew (SRAM ``u_line.u_bank11`` to
       ``u_line.gen_bank_hold[11].hold_data[20]``)
     - 328.1 ps (280.1 ps at FF)
   * - ``pclk`` setup skew
     - 41.6 ps (39.2 ps at FF)
   * - ``clk_core`` latency, no corner named
     - 359.3 to 970.0 ps
   * - ``clk_eng`` pin slew
     - 18.0 to 19.1 ps (10.2 to 11.2 ps at FF)

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - worst setup slack, SS
     - -123.1 ps (resizer)
     - -152.3 ps, TNS -283.2 ps
   * - worst hold slack
     - +10.0 ps (resizer)
     - +4.5 ps FF, +16.7 ps SS
   * - hold buffers
     - 4,702
     - 4,733
   * - standard cells
     - 32,161
     - 34,339
   * - standard-cell area
     -
     - 4,537.0 um2
   * - utilization (cells, taps, macros and partitions)
     -
     - 64.6%
   * - overflow
     -
     - 0

The clock misses the budgets of the Integration document (Clocks). The
partition pins are reached at 416.6 to 470.0 ps, against 250 ps and a
spread of 20 ps. Adding the views' 211.6 to 286.4 ps gives about 630 to
760 ps to the partitions' port flops, against 600 ps. The SRAM clock pins
arrive 845 to 970 ps after the edge, later than the registers that
exchange data with them, which sets the 328.1 ps setup skew. Hold at FF
ends at +4.5 ps, under the 10 ps margin that the resizer aimed for. 53
pins exceed the 320 ps slew limit (worst ``place10931/Y``, 402.7 ps). The
post-tree latency report names 889.9 ps for ``u_line.u_bank11`` where r43
and r44 had 2,196.9 ps, and the cause of that difference was not traced.

The report ran with an uncommitted change to its script that lists the
clock skew for every clock. Not checked here: the hold-buffer share of the
top's area, detailed routing, and sign-off.
