r74: the top routed with the measured margin and resistance-aware layers
=========================================================================

r74 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=3 JOBS=12`` at
b10c0ca (main), which carries r73's flow with the global route's setup
margin at the measured gap, 95 ps (d073670), and the router's
resistance-aware layer assignment in the top's global route (4cdf080). It
ran in a build folder seeded with r73's; the partition's placement, tree,
global-route, routed and final databases hashed the same as r72's, and
its ECO stage and views ran again (the ECO's database hashes 2b08e3f4).
The done files then named the build folder's whole path, so every later
key changed in the new checkout, and the top ran again from its
floorplan; its floorplan, placement and tree-stage databases hash the
same as r73's (``4_cts.odb`` 2946dcc8), so the top's figures below differ
from r73's only by the global-route settings. (b076ff8 keys the done files
by paths from the checkout's root, so that a build folder keeps its stages
in another checkout.)

The partition's sign-off ran inside the run. ``make signoff`` was stopped
at the start of the top's ECO stage (the top's detailed route had taken
1 h 43 min and the ECO stage takes about 2.5 h, which would have ended
after the session's last landing); the routed top before its ECO was
signed off by hand on the same commit and build::

    signoff run signoff/wps_top.toml -j 12 -D variant=base -D port_variant=eco --out build/signoff/wps_top --record

The partition
-------------

::

    SIGNOFF PASS wps_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=20710 die_area_um2=7138.8 core_area_um2=6956.4 cell_area_um2=3507.8 ... setup_slack_ns=0.017918 hold_slack_ns=0.004385 ...

Setup +17.9 ps at SS and hold +4.4 ps at FF, as in r72 and r73.

Global route of the top
-----------------------

The stage read as the trial on r73's tree-stage database did (r73's
record): the top's clock guides on M6 and M7, the partition trunk's nets
on M6 and M7 before the trunk's own route was put back, and::

    grt: before top registers 484.9 to 550.4 ps, SRAM clock pins 490.1 to 516.9 ps, partition registers (pin and view) 540.4 to 542.4 ps
    grt: balance step 30.7 ps
    grt: pass 1 target 550.4 ps, 102 buffers added
    grt: pass 2 target 550.4 ps, 14 buffers added
    grt: after top registers 514.1 to 550.4 ps, SRAM clock pins 520.9 to 545.0 ps, partition registers (pin and view) 540.4 to 542.4 ps

The first timing repair made 1,041 resizes and 25 buffers for setup and
401 hold buffers (r73: 185, 17 and 1,407), the second 763 resizes and one
hold buffer; the compares read +95.0 ps at the end of the stage
(``grant_count[34]``), and no pin was over its slew limit. 19 min 34 s.

Detailed route: 1 h 43 min at 12 threads (r73: 2 h 21 min), 31,432
violations after the first pass, clean at the end.

The routed top
--------------

Probe sessions (the flow's ``run`` target with a script of their own) on
``5_1_grt`` with global-route parasitics and on ``6_final`` with its SPEF,
SS:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
   * - partition ``clk_core`` pins
     - 223.4 to 225.4 ps
     - 239.6 to 250.8 ps
   * - the top's registers (4,431), 10th / 50th / 90th percentile
     - 525.1 / 536.4 / 542.4 ps
     - 508.0 / 522.5 / 535.5 ps
   * - the top's registers, earliest and latest
     - 514.1 and 550.4 ps
     - 487.6 and 545.4 ps
   * - ``u_port0/prog_count[5]`` to ``grant_count[69]``
     - +98.0 ps
     - +23.5 ps

The partition pins come 16 to 25 ps later once routed and the top's
registers 14 ps sooner on the median, so the partitions' registers moved
about 39 ps later against the top's, the offset that the balance allows
for (40 ps). The compare's gap from global route to the routed layout is
74.5 ps (r73: 92.5 ps): 31.1 ps of clock (the launch at the partition pin
24.8 ps later, the capture at ``grant_count[69]`` 6.3 ps sooner) and
43.4 ps of data.

Sign-off of the routed base
---------------------------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/TT: 4 pins over; worst _31156_/A 0.3276 ns (at most 0.32), _32901_/A 0.3275 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _31156_/A 0.3244 ns (at most 0.32), _32901_/A 0.3244 ns (at most 0.32)
            fail slew/func/SS: 33 pins over; worst _25926_/A2 0.341 ns (at most 0.32), _25734_/A2 0.3409 ns (at most 0.32)
            (shift mode alike)
    FAIL  slack        28 of 36 items passed
            fail hold/shift/SS: -0.095919 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 17 of 12683 endpoints miss
            fail hold/shift/TT: -0.088979 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 37 of 12683 endpoints miss
            fail hold/shift/FF: -0.085352 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 78 of 12683 endpoints miss
            fail setup/func/SS: -0.003213 ns (at least 0), u_port7/prog_count[1] to u_scoreboard.grant_count[2]$_SDFFE_PN0P_/D; 2 of 12693 endpoints miss
            fail output_setup/func/SS: -0.017129 ns (at least 0), u_port2/scan_out[2] to scan_out[14]; 8 of 1119 endpoints miss
            fail hold/func/SS: -0.26301 ns (at least 0), eng7_rx_valid to u_port7/eng_rx_valid; 1048 of 12679 endpoints miss
            fail hold/func/TT: -0.20608 ns (at least 0), eng7_rx_valid to u_port7/eng_rx_valid; 1049 of 12679 endpoints miss
            fail hold/func/FF: -0.17422 ns (at least 0), eng7_rx_valid to u_port7/eng_rx_valid; 1056 of 12679 endpoints miss
    PASS  clocks       13 of 13 items passed

The run's verdict::

    SIGNOFF FAIL wps_top (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=22894 die_area_um2=1.1776e+05 cell_area_um2=4372.2 wire_length_um=7.1262e+05 power_mw=243.98 setup_slack_ns=-0.017129 hold_slack_ns=-0.26301 ...

The lock, DRC (2,832 s at 12 cores, beside the partition's detailed
route at 8 threads), LVS, IR drop, routing and levels pass; goals stays
open on the snapshot load measured at the pins, as in every run. The
figures went to ``signoff.csv``.

Against r73 (the same tree-stage database, global-route settings apart):

* setup on the compares -3.2 ps on 2 endpoints (r73: -40.3 ps on 21);
* clock-pin slew at TT passes (r73: 124.3 ps on 38 pins): the clock leaves
  now run on the upper layers;
* output hold in shift passes (r73: -15.9 ps on 813 outputs at FF);
* slew: 33 pins at SS up to 341.0 ps (r73: 14 up to 351.7), and now 4 at
  TT and 3 at FF up to 327.6 ps, on data nets that the ECO stage's slew
  pass repairs; the pending row still names r68's pins, and the TT and FF
  items have no row, so the item fails;
* shift hold on ``rst_core_n`` -95.9 ps (r73: -86.9), which the ECO stage
  repairs; at FF the other misses beside the engine inputs of the
  ``tool:`` row are now 8 (r73: 19);
* the two ``tool:`` rows, tried again: the engine inputs' hold -263.0 ps
  at SS on 1,048 endpoints, the engine clocks' scan outputs -17.1 ps on 8
  (r73: -262.7 and -39.9 ps).

Own checks of the routed base (``make -k check-clock-tree-top
check-targets-top CHECK_PORT_VARIANT=eco CHECK_TOP_VARIANT=base
CHECK_THREADS=2``, same build)::

    FAIL  skew  clk_core slow func, 37223 registers, 33 macro pins: 428.4 to 591.7 ps, skew 157.3 ps after 5.9 ps of common-path credit (163.2 ps without it, 104.0 ps at the late derate alone) across both levels, limit 100
    pass  insertion  clk_core u_port3 slow func, 4099 registers, 2 macro pins: 591.7 ps from the top's clock port at u_port3/u_buffer.g_entry[12].value[17]$_DFF_P_/CLK, limit 600
    FAIL  skew  clk_core u_port0 slow func, 4099 registers, 2 macro pins: 462.5 to 590.4 ps, skew 98.3 ps after 29.6 ps of common-path credit (127.9 ps without it, 61.4 ps at the late derate alone), limit 80
    pass  hold_buffers  2140 buffers, 205.4 of 4372.2 um2, 4.70% of standard-cell area, limit under 10%
    pass  slvt  4144 of 30176 cells, 13.73%, limit 25%

Insertion to the partitions' registers is 578.9 to 591.7 ps at SS, within
600 on all eight. Skew across both levels rose to 157.3 ps (r73:
142.9 ps): the top's earliest register, ``u_fabric.gen_request[0].data[25]``,
is clocked earlier routed (428.4 ps at the early derate; r73's earliest
441.8 ps), as the top's whole register set moved 14 ps sooner against
global route while its spread grew from 36 to 58 ps. The hold buffers fell
to 4.70% of the cell area (r73: 6.29%).

Trial: the partition's balance cells at their load
--------------------------------------------------

r72's routed partition, read with its SPEF at SS, had one CTX-buffer
entry's registers at 305 to 358 ps: the tree stage's fine pass put each
BUFx6f at the upstream driver, so that it drove up to 33 um of wire to the
one tree buffer that it feeds (20 to 29 ps each, and a slower edge at that
buffer, against the 16.3 ps measured at the tree stage), and a whole-step
cell before a single far load drove 9 ps of wire. 7402e73 stands a chain
ahead of a single load at that load. On r72's placement (a separate build
folder; tree stage and global route by ``make port-grt`` at 8 threads,
detailed route and final stage by the flow's own targets at 4 threads, no
ECO stage), the own clock-tree check on the routed partition, against
r72's routed partition before its ECO stage::

    trial  pass  insertion  clk_core slow func, 4099 registers, 2 macro pins: 343.9 ps from the partition pin at u_buffer.g_entry[8].value[4]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    trial  FAIL  skew  clk_core slow func, 4099 registers, 2 macro pins: 259.2 to 343.9 ps, skew 82.9 ps after 0.0 ps of common-path credit (84.7 ps without it, 45.6 ps at the late derate alone), limit 80
    r72    FAIL  insertion  clk_core slow func, 4099 registers, 2 macro pins: 358.4 ps from the partition pin at u_buffer.g_entry[12].value[17]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    r72    FAIL  skew  clk_core slow func, 4099 registers, 2 macro pins: 260.6 to 358.4 ps, skew 97.1 ps after 0.0 ps of common-path credit (97.8 ps without it, 59.7 ps at the late derate alone), limit 80

The insertion meets its budget and the skew falls by 14.2 ps, 2.9 ps over
the limit; the earliest register is a free one (``u_queue.waiting[1]``,
260.9 ps), the latest an entry's (``u_buffer.g_entry[8]``). The change is
on main; the partition has not been rebuilt and signed off with it.

Trial: the balance again at the partition's global route
--------------------------------------------------------

On the same placement, the tree stage's balance was run again in the
global-route stage, on that stage's parasitics and before its repairs
(branch ``port-grt-balance``, b449540; global route only). With the
target taken afresh in each pass, it rose from 383.1 to 394.7 and 403.7 ps
and the mean ``clk_core`` arrival by 45 ps; with the first pass's target
held, 327.5 to 384.9 ps (mean 348.5) became 341.7 to 392.0 ps (mean
374.3) with 302 cells, and the stage's database read 339 to 387 ps from
the 1st to the 999th per mille, one CTX entry 48 ps short. A debug run
showed that entry's leaves at 348 ps or later during the passes and a
node moving from 363.8 to 373.4 ps between passes with no cell added
beneath it: under incremental placement and rerouting the global route's
arrivals move by 10 to 30 ps a leaf, so this balance cannot place leaves
within its fine step, and it raised the partition's latency by 26 ps on
the mean. It was not taken.

What was not done
-----------------

* The top's ECO stage, its second round and its threshold swaps, and the
  sign-off after them; flat timing, scan, reset, snapshot and
  context-table checks on r74's layout (the function figures are r68's,
  on the same RTL).
* The partition with 7402e73, through its ECO stage and views, and a top
  on it (started in a build folder of its own at the end of the session).

Pictures: ``img/r74_wps_top.png`` (the routed top before its ECO stage),
``img/r74_wps_port_trial.png`` (the trial's routed partition).
