r21: partition clock tree and global route
==========================================

The partition's clock tree was built on r09's placement with the 5 ps
hold margin of r20's fix, then routed globally. The FIFO macros' ``wclk``
and ``rclk`` pins were taken off the clock nets before the tree was built,
because the tree builder would otherwise give the two macros a tree of
their own, balanced apart from the registers. After the tree was built,
each pin was hung on the nearest ungated leaf of the register tree of its
own clock, between 4.7 and 27.7 um from the leaf's driver. The SDC was
then read again, so that the port budgets count from the built tree, and
setup and hold were repaired. The global route ended without overflow
and repaired timing once more, and the incremental routes after the
repairs wrote no congestion report.

::

    cts: u_fifo_down.u_ram.u_ram/wclk on clknet_leaf_77_clk_core_regs, 7.146 um from its driver
    cts: u_fifo_up.u_ram.u_ram/wclk on clknet_4_10__leaf_clk_eng_regs, 27.718 um from its driver
    [INFO RSZ-0032] Inserted 3215 hold buffers.
    Total           833661        294856           35.37%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 940 hold buffers.
    tns max -914.3
    worst slack max -23.0
    worst slack min 4.1
    cells: 25680 standard cells, 3657.1 um2
    cells: 4155 hold buffers, 302.9 um2, 8.28% of the area
    cells: 974 SLVT, 3.79% of the cells

Timing was reported from the databases with ``port-report`` (placement
parasitics after the tree, global-route parasitics after the route). The
worst setup path after the route runs from ``scan_en`` into the ``SE``
pins of ``clk_eng`` scan flops (``u_eng.pack_low[55]``, -23.0 ps), through
a buffer tree of fanout 64 and 44. It is timed only because the flow
leaves ``scan_en`` free, and is bounded by the 1,111 ps limit on paths
between the clocks. Sign-off holds ``scan_en`` low in the functional mode.
Every ``clk_core`` path meets setup (+7.1 ps, a clock-gate enable in the
port buffer) and ``clk_eng`` has 289 ps to spare. The resizer's own table
ended at +3.3 ps before the 940 hold buffers were placed and the nets
were routed again. The report on the written database shows 92 setup
endpoints below zero. Since both clock groups meet, all of them are paths
bounded by ``set_max_delay``, and the worst five there are ``scan_en``
paths.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - worst setup slack, SS
     - -1.8 ps (``test_mode``)
     - -23.0 ps (``scan_en``)
   * - worst ``clk_core`` setup slack, SS
     - +14.4 ps
     - +7.1 ps
   * - TNS, SS
     - -1.8 ps
     - -914.3 ps
   * - worst hold slack, FF
     - -8.8 ps
     - +4.1 ps
   * - hold buffers (share of cell area)
     - 3,215
     - 4,155 (8.28%)
   * - placed standard cells
     - 24,703
     - 25,680
   * - utilization (cells, taps and macros)
     - 60.2%
     - 61.2%

Insertion delay and skew after the route, from ``report_clock_latency``
at each corner with global-route parasitics, are as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, SS
     - skew, SS
     - skew, FF
     - limit
   * - ``clk_eng``
     - 192.8 to 245.9 ps
     - 53.1 ps
     - 39.5 ps
     - 350 ps insertion, 80 ps skew
   * - ``clk_core``
     - 250.0 to 384.1 ps
     - 134.1 ps
     - 95.9 ps
     - 80 ps skew

``clk_eng`` meets both limits. On ``clk_core`` both ends of the spread are
registers behind the port buffer's per-entry clock gates
(``u_buffer.g_entry[29]`` and ``u_buffer.g_entry[17]``). This figure sets
the earliest arrival of the early analysis against the latest arrival of
the late one, so the 5% OCV derate is part of it. ``report_clock_skew``
gives a setup skew of 218.6 ps for ``clk_core`` at SS. It includes the 35
ps uncertainty and takes the clock gates' own clock pins (134 ps at
``u_buffer.g_entry[5]``) as targets. In a probe, the command stopped with
a Tcl error (``can't read "clks"``) when a clock and a corner were named,
so the report prints it for every clock at each corner. The project's
clock tree check takes the spread of the latest arrivals over the 4,101
register and macro clock pins of ``clk_core`` and leaves the clock gates
out. It gives 328.6 ps insertion and 36.4 ps skew at SS (29.9 ps at FF),
but was run on r22's routed database with placement parasitics. None of
the three figures is thus taken on the same sinks with the same
parasitics, and sign-off's skew check on extracted parasitics decides.

ORFS's own report of this stage (``4_cts_final.rpt``, -238.9 ps) is written
before the post-CTS script, so it shows the tree with the macros off it
and the port budgets still counted from ideal clocks. It is not used.

The hold buffers take 8.28% of the standard-cell area, which misses the
limit of under 8%. SLVT cells are 3.79% of 25,680. The two congestion
reports in the folder (``congestion-5`` and ``congestion-10``) are
snapshots from the router's overflow iterations and do not show the final
route. Not checked here: timing with extracted parasitics.
