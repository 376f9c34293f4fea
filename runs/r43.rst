r43: first clock tree of the top on the routed partition's views
================================================================

The top's clock tree was built on r42's placement on 8 threads. The 17
SRAM clock pins were taken off the clock net before the tree was built and
hung after it on register leaves, 44.6 to 106.7 um from the leaf drivers.
The tree builder again split ``clk_core`` into a macro tree of 65 sinks
(the eight partition pins and the clock gates) and a register tree of
1,650 sinks and inserted 78 delay buffers. After the SDC was read again,
the resizer found 163 setup and 4,138 hold endpoints. Hold repair stopped
with RSZ-0060 after 8,735 hold buffers with -97.8 ps left, and the stage
failed. Every endpoint in the hold table is an engine input of a partition
(``u_portN/eng_rx_data``, and ``eng_progress`` twice).

::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 1650 sinks.
    [INFO CTS-0036]  inserted 78 delay buffers
    [INFO RSZ-0094] Found 163 endpoints with setup violations.
        final |       0 |     400 |       35 |     20 |    38 |    +0.0% | -275.928 |  -122421.1 |   -36568.2 |    163 | u_regs.read_data\[28\]$_SDFFCE_PN0P_/D
    [INFO RSZ-0046] Found 4138 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -168.589 | -177780.016 | u_port0/eng_rx_data[8]
        final |      52 |    8735 |            0 |    +0.9% | -97.811 | -47701.816 | u_port4/eng_rx_data[67]
    [INFO RSZ-0032] Inserted 8735 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A diagnosis session built the same tree without repair and reported it at
both corners (placement parasitics). Its worst hold path at SS is
``eng0_rx_data[8]``. The input's minimum delay counts from the clock port
at time 0, while the check at the partition's pin adds the pin's 86.5 ps
clock arrival, 10 ps of uncertainty and 96.9 ps of hold constraint from the
partition's view.

::

                            0.0    0.0 v input external delay
         1    1.0   15.9    2.0    2.0 v eng0_rx_data[8] (in)
                    11.8    0.1   24.8 v u_port0/eng_rx_data[8] (wps_port)
                           86.5   86.5   clock network delay (propagated)
                           96.9  193.4   library hold time
                                -168.6   slack (VIOLATED)

The view gives ``eng_rx_data`` a hold constraint of 62.8 to 97.8 ps at the
slow corner and 47.4 to 70.0 ps at the fast one, since the partition's
boundary registers are clocked behind its own insertion delay. The top's
SDC counts the engine ports' budgets from ``at_mean_arrival clk_eng_N``,
which sign-off's SDC procedures take over registers and not over macros.
No register at the top is clocked by ``clk_eng_N``, so these inputs are
timed from the clock port. The partition meets hold against its own
registers, and the top adds only an input buffer and wire, so none of the
8,735 buffers was needed.

The same session shows the test clock mux driving each partition's
``clk_eng`` pin directly, with a slew of 126.7 to 132.5 ps at SS and 56.0
to 58.9 ps at FF. Setup repair started at -550.9 ps on
``u_regs.held_address[6]``, a ``pclk`` register that the session reaches
from ``test_mode`` under the 1,111 ps crossing bound, and ended at
-275.9 ps on ``u_regs.read_data[28]``. The start of that last path is in
no valid log of this run. The SRAM pins sit far down the tree in the
post-tree latency report (2,196.9 ps at ``u_line.u_bank11``, which names no
corner).

The fix (c4a7092) adds flow-only constraints, read after the tree and never
by sign-off. Hold is not checked from the engine inputs at the top, and the
flat timing of both levels checks those paths. The test inputs get a
9,999 ps bound towards ``pclk``, since the crossing bound would override
their multicycle. A BUFx12 beside the mux drives each ``clk_eng`` pin
(``flow/scripts/top_post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - r43
     - r44
   * - hold endpoints before repair
     - 4,138
     - 3,079
   * - worst hold before repair
     - -168.6 ps (``u_port0/eng_rx_data[8]``)
     - -107.4 ps (``u_line.u_bank11.u_ram/wd_in[39]``)
   * - hold buffers
     - 8,735, stopped
     - 4,703
   * - worst hold after repair
     - -97.8 ps
     - +10.0 ps
   * - setup endpoints before repair
     - 163
     - 45
   * - worst setup after repair
     - -275.9 ps
     - -275.8 ps
   * - ``clk_eng`` pin slew, SS
     - 126.7 to 132.5 ps
     - 17.8 to 18.6 ps

The hold and setup figures are the resizer's own, across its corners. The
stage wrote no database, so nothing was reported from it. Not checked
here: global routing.
