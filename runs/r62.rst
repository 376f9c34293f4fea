r62: release 1.0, make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone of main with an
empty build folder. The build started at 68fbb6d; the sign-offs and own
checks that give the figures below ran at 7c0b8b3 (release 1.0), in the
same build folder, after every build stage had been found up to date (the
stages are keyed on the content of their inputs, and the commits between
change only ``make signoff`` itself, the top ECO stage's inputs, the pending rows and documents).
In order:

1. 68fbb6d, from 13:28: the partition from synthesis to GDS on 8 threads
   (detailed route 65 min 50 s, 0 violations). Its ``3_place.odb``,
   ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` are byte-identical
   to r59's, so the release's partition is r59's layout. Its ECO stage found
   no violation and copied the routed block; its views were written one
   corner a session; its sign-off gave SIGNOFF PASS (28 checks). The top
   was built on those views with the clock tree of r56 on 12 threads:
   placement 15 min, tree 2.5 min, global route 15 min 41 s (0 pins over
   the slew limit at the end of the stage, partition ``clk_core`` pins at
   275.8 to 341.1 ps), detailed route 46 min 40 s, seven passes from 18,452
   to 0 violations. The make was stopped as the top's ECO stage began,
   since r61 had shown that stage leaving 571 routing violations; ``make
   signoff`` then judged the top on its routed database (3736682).
2. 9a0e6f8 (with the pending rows of 13f2eab): the sign-offs ran side by
   side, and the top's levels check failed because no run had yet judged
   the partition's GDS; that run was stopped in its own checks and the
   order restored (7c0b8b3).
3. 7c0b8b3, from 17:16, ``make signoff SIGNOFF_RECORD=1
   SIGNOFF_PORT_JOBS=12 JOBS=12``: the summary below.

::

    step                     result
    build.port-final         pass
    build.port-eco           pass
    build.port-abstract      pass
    build.top-final          pass
    signoff.wps_port         PASS
    signoff.wps_top          OPEN (exit 0, every failure on the pending list; not a pass)
    check.check-scan         pass
    check.check-reset        pass
    check.check-snapshot     FAIL (exit 2)
    check.check-ctx-tables   pass
    check.check-clock-tree   FAIL (exit 2)
    check.check-targets      pass
    check.check-flat         FAIL (exit 2)
    make signoff: FAIL, 4 of 13 steps not passed

    SIGNOFF PASS wps_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wps_top (not signed off): 25 passed; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The clock-tree step stopped after the partition's miss, so the top's part
ran afterwards as ``make check-clock-tree-top CHECK_PORT_VARIANT=eco
CHECK_TOP_VARIANT=base`` on the same databases (own checks now run with
``make -k``, 2ddadfb). ``make views`` ran in the same build folder and
passed: both levels' GDS, LEF, Liberty at the three corners, netlist, SPEF
and SDC of each mode, and the read-back of the top's views at every corner
and mode (0 loaded drivers without parasitics, LEF and Liberty pins equal:
627 for the partition, 2,308 for the top; worst slacks in the read-back
-73.8 ps setup and -232.1 ps hold at SS in func, as in sign-off). The
picture (``img/r62_wps_top.png``) shows the routed top.

.. list-table:: The top, at SS unless stated
   :header-rows: 1

   * - figure
     - r60 (tree of r48)
     - r62 (tree of r56, release)
   * - setup, worst and endpoints
     - -55.8 ps, 7
     - -70.3 ps, 22 (``u_port7/prog_count[3]`` to ``u_scoreboard.grant_count[6]``)
   * - output setup
     - -67.9 ps on 11 scan outputs
     - -73.8 ps on 13 scan outputs
   * - hold, engine inputs (func; ``tool:`` row)
     - -232.0 ps
     - -232.1 ps (``eng7_rx_data[8]``)
   * - hold in shift; output hold in shift
     - -131.5 ps; -93.9 ps
     - -71.9 ps (``rst_core_n`` into its synchroniser); -19.8 ps TT, -37.6 ps FF, met at SS
   * - pins over the 320 ps slew limit
     - 56 (627.3 ps), 25 at TT and FF
     - 12 (357.2 ps), none at TT and FF
   * - clock-pin slew at TT (limit 60)
     - 135.3 ps on 29 pins
     - 134.5 ps on 23 pins (``u_fabric.gen_burst[0].hold_port[2]``)
   * - ``clk_core`` to the partitions' registers (own check, limit 600)
     - 689.3 ps
     - 574.2 ps (pass)
   * - skew across levels with credit (own check, limit 100)
     - 415.9 ps
     - 149.7 ps (127.7 ps at FF)
   * - skew inside a placed partition (own check, limit 80)
     - 74.8 to 75.9 ps
     - 74.7 to 75.1 ps
   * - hold buffers, SLVT (own check)
     - 7.63%, 9.00%
     - 2,694 cells, 5.56%; 11.15%
   * - placed cells, cell area, utilization
     - 31,932, 4,481.2 um2, 64.5%
     - 31,144, 4,464.2 um2, 64.5%
   * - DRC, LVS, IR drop, power at TT
     - pass, pass, 0.80%, 239.7 mW
     - pass, pass, 0.80%, 241.7 mW

Flat timing of both levels (``check-flat``): func setup -81.8 ps at SS
from the ``scan_in`` ports into the partitions' synchroniser scan inputs
(``u_port5/u_fifo_down.u_write_sync.stage1[7]``), paths that sign-off's
functional mode cuts by holding ``scan_en`` at 0 and the flat session does
not, and -38.3 ps from the top's ``datapath_reset_n`` register into the
partitions' ``u_up.row_first_col`` registers; func hold -16.9 ps at SS and
-37.2 ps at FF from the partitions' request registers into the top's
fabric; shift hold -153.1 ps at SS and -147.3 ps at FF on the partitions'
``u_eng.progress_gray`` to ``u_link.u_progress_sync`` crossings. The
partition's own checks repeat r59's (``clk_core`` skew 84.3 ps, the miss;
everything else passes). Snapshot load: 192 cycles in ``engines``, 167 or
less elsewhere.

In run 2 the top's power read 103.6 mW, because the partition's own run had
not finished and sign-off counted the partitions at 0; with the partition
judged first (run 3) each counts with its 17.3 mW.
