r41: first clock tree of the top, not usable
============================================

A first clock tree of the top was built on r13's placement, in a scratch
variant outside the keyed flow (``r41``) on 6 threads. The partition's
views were still the ones written from its placed database. In them the
``clk_core`` pin carries the whole unbuffered clock net of the partition
(887 fF) and an insertion delay of 115 to 1,540 ps
(``min_clock_tree_path``, ``max_clock_tree_path``). The 17 SRAM clock pins
were taken off the clock net before the tree was built, as in the
partition, and hung on the nearest leaf after it.

The tree builder split ``clk_core`` into a macro tree of 65 sinks (the
eight partition pins and the 57 clock gates) and a register tree of 1,650
sinks. It then balanced the register tree against the macro tree, which
carries the partitions' insertion delay, with 1,068 delay buffers. The
drivers of the chosen leaves lay 34 to 114 um from the SRAM clock pins.
Five SRAMs (``u_line.u_bank5`` and ``u_snapshot.u_bank0``, ``1``, ``3``
and ``4``) went onto leaves of the macro tree, whose other loads are
partition pins and clock gates, because the post-CTS script's test for a
register leaf let them through. After the SDC was read again,
the port budgets counted from a mean arrival of about 5.1 ns.

::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 1650 sinks.
    [INFO CTS-0036]  inserted 1068 delay buffers
    cts: u_line.u_bank11.u_ram/clk on clknet_leaf_111_core_clock_regs, 113.94 um from its driver
    cts: u_snapshot.u_bank0.u_ram/clk on clknet_leaf_0_core_clock, 43.112 um from its driver
     1377.2         network latency u_port6/clk_core
            10942.0 network latency u_line.u_bank11.u_ram/clk
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 11833 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    report: slow tns -4011439.6
    report: slow wns -4635.6
    report: slow worst hold -2869.7

The post-CTS latency report, which names no corner, gives 1,377 to
10,942 ps for ``clk_core``. The worst hold path shows the two trees
apart. ``u_port6`` launches
``prog_row_base[6]`` from a clock pin reached at 2,143 ps with a 1,526 ps
transition, and the scoreboard register that captures it is clocked at
5,129 ps. The worst setup paths start at ``scan_en``, whose input delay
now counts from the mean arrival (5,482 ps at the pin against a 1,111 ps
bound).

.. list-table::
   :header-rows: 1

   * - figure, SS
     - r13, placement
     - r41, clock tree
   * - worst setup slack
     - +162.4 ps
     - -4,635.6 ps
   * - TNS
     - 0
     - -4,011,439.6 ps
   * - worst hold slack
     - -65.2 ps (ideal clocks)
     - -2,869.7 ps
   * - placed standard cells
     - 26,456
     - 29,832 (711 hold buffers)

The SRAM clock of ``u_line.u_bank11`` arrives at 10,942 ps on a rising
edge and 6,194 ps on a falling one. The logs do not show the path into
that pin, so the cause of the late arrival was not established. They show
only that ``u_bank11`` hangs 114 um from its leaf's driver, the farthest
of the 17, on the same leaf as ``u_bank10``.

The tree is not used. The top's clock tree will be built on views written
from the partition's routed final database, whose ``clk_core`` pin sees
the built tree. The report stopped at its first clock report (STA-0562,
``-corner`` is not a known flag), so the fast corner was not reported.
Not run: global and detailed routing, and sign-off.
