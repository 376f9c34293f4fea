r44: second clock tree of the top and its first global route
=============================================================

The tree was built again on r42's placement with r43's fix: the flow-only
constraints (no hold check from the engine inputs, a 9,999 ps bound from
the test inputs towards ``pclk``) and a BUFx12 at each partition's
``clk_eng`` pin. ``test_mode`` was still free. The tree itself is r43's,
with the same 78 delay buffers and SRAM leaves. Hold repair now met its
10 ps margin with 4,703 buffers. The worst hold endpoints before repair
were the write data of ``u_line.u_bank11``, the SRAM hung farthest from
its leaf driver (106.7 um).

The report on the tree's database (``top-report``, 4 threads, placement
parasitics) gives -312.9 ps at SS, from ``rst_core_n`` into
``u_regs.read_data[18]`` under the 1,111 ps bound of the resets. The
reset's input delay of 400 ps counts from the registers' mean clock
arrival, 763.2 ps after the edge, while the bound ignores clock latency.
The path runs through the reset bypass gates that ``test_mode`` selects
(``_32306_`` to ``_32308_``). The path exists only because the flow leaves
``test_mode`` free, and sign-off's functional mode holds it low. The same
report gives -5.1 ps of hold at SS (a scan-in hop into
``u_fabric.gen_request[7].data[58]``) on the database that the resizer had
left at +10.0 ps. The cells were legalized after the repair, and the
difference was not traced. The report stopped at its first clock skew
report with the Tcl error that r21 noted (``can't read "clks"``), so the
fast corner was not reported.

::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    [INFO RSZ-0046] Found 3079 endpoints with hold violations.
        final |      52 |    4703 |            0 |    +0.5% |  10.001 |   0.000 | u_fabric.line_access_linear[7]$_DFF_P_/D
    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_regs.read_data[18]$_SDFFCE_PN0P_
                          400.0 1163.2 ^ input external delay
                                -312.9   slack (VIOLATED)
    report: slow tns -12908.7
    report: slow wns -312.9
    report: slow worst hold -5.1
    Error: top_timing_report.tcl, 37 can't read "clks": no such variable

The global route ended without overflow after 10 extra iterations, with
832,332 um of wire on 36,621 nets. Setup repair at global route ended at
-330.2 ps on ``u_regs.read_data[17]``, 45 endpoints left of 80. Hold repair
found 1,422 endpoints (worst -43.8 ps) and from its fortieth iteration
stayed at -26.0 ps on ``u_scoreboard.row_end[47]``, with TNS at -160.9 ps
from the 1,100th iteration on. The run was stopped after 19 min, so no
global-route database was written. The stage's log is stored as
``top_grt_r43.log``, a misnomer, and is identical to ``top_grt.log``.

::

    Total          7567726       1318596           17.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 832332 um
        final |       3 |      54 |       17 |      2 |     6 |    +0.0% | -330.224 |  -122620.3 |   -13658.4 |     45 | u_regs.read_data\[17\]$_SDFFCE_PN0P_/D
    [INFO RSZ-0046] Found 1422 endpoints with hold violations.
         1350 |       0 |       7 |            0 |    +0.2% | -26.000 | -160.944 | u_scoreboard.row_end[47]$_DFF_P_/D
    Terminated

The fix (in c4a7092) holds ``test_mode`` low in the flow-only constraints.
It selects ``scan_clk`` at the clock muxes and passes the raw resets around
their synchronisers, both only in test, where sign-off's shift mode times
them.

.. list-table::
   :header-rows: 1

   * - figure
     - r44
     - r45
   * - setup endpoints after the tree
     - 45
     - 2
   * - worst setup after the tree, resizer
     - -275.8 ps (``u_regs.read_data[28]``)
     - -123.1 ps (``u_reset_sync_core.stage1``)
   * - hold buffers after the tree
     - 4,703
     - 4,702
   * - global-route overflow
     - 0
     - 0
   * - global-route wire
     - 832,332 um
     - 831,171 um
   * - worst setup at global route, resizer
     - -330.2 ps (``u_regs.read_data[17]``)
     - -152.3 ps (``u_reset_sync_core.stage1``)
   * - hold at global route
     - stalled at -26.0 ps, stopped
     - +4.5 ps after 31 buffers
   * - global-route stage
     - stopped after 19 min
     - done in 20 min 39 s

The tree's database holds 32,177 standard cells. Its area and utilization
were not reported, since the report stopped before its size line. Not
checked here: the fast corner after the tree, and the cause of the stalled
hold path at global route, which r45 looked at on its own tree.
