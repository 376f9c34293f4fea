r75: the partition rebuilt with its balance chains at their load, and a top on its views
=========================================================================================

r75 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=3 JOBS=12`` at
bf2f5e5 (main), the first run of the partition with 7402e73 (a balance
chain ahead of a single load stands at that load). It ran in a build
folder in which the partition's tree stage, global route, detailed route
and final stage had been run at 7402e73 with the partition's 8 threads
(the stages' keys and done files are the same at bf2f5e5, which changes
no flow file); the run resumed at the partition's ECO stage, wrote the
partition's views from the ECO's database, signed the partition off
beside the top's build, and built the top from its floorplan on the new
views. ``make signoff`` was stopped at the start of the top's ECO stage,
which with its second round, threshold swaps and sign-off takes longer
than was left of the session; the routed top before its ECO was signed
off by hand on the same commit and build (below).

The partition
-------------

The ECO stage's session (3,077 s, of which 2,926 s detailed routing in
six passes, 789 violations after the first and none after the last)::

    eco: design  SS setup   13.2 ps  hold   25.0 ps  slew slack   40.7 ps (0 over)  cap over 0
    eco: clknet_4_11__leaf_clk_eng_regs split, 10 of 12 loads on clkbuf_4_11__f_clk_eng_regs_split
    eco: 15 cells added, 0 removed, 0 resized or moved
    eco: routed  SS setup   12.9 ps  hold   25.7 ps  slew slack   49.2 ps (0 over)  cap over 0
    eco: routed  FF setup  151.3 ps  hold    3.4 ps  slew slack   59.0 ps (0 over)  cap over 0

Sign-off inside the run (``signoff.wps_port``, -j 3, beside the top's
build)::

    SIGNOFF PASS wps_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=20710 die_area_um2=7138.8 core_area_um2=6956.4 cell_area_um2=3511.8 wire_length_um=1.6919e+05 power_mw=17.612 period_ns=1.111 setup_slack_ns=0.026496 hold_slack_ns=0.00343 ...

Setup +26.5 ps at SS (r72: +17.9 ps) and hold +3.4 ps at FF (r72:
+4.4 ps). The ECO database hashes f9b4e521.

Own checks of the partition's ECO database (``make -k
check-clock-tree-port check-targets-port check-scan-port
CHECK_PORT_VARIANT=eco CHECK_THREADS=1``, same build)::

    pass  insertion  clk_core slow func, 4099 registers, 2 macro pins: 345.0 ps from the partition pin at u_buffer.g_entry[8].value[4]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    FAIL  skew  clk_core slow func, 4099 registers, 2 macro pins: 259.7 to 345.0 ps, skew 83.4 ps after 0.0 ps of common-path credit (85.3 ps without it, 46.0 ps at the late derate alone), limit 80
    pass  insertion  clk_eng slow func, 471 registers, 2 macro pins: 341.8 ps from the partition pin at u_fifo_down.u_ram.u_ram/rclk, limit 350
    pass  skew  clk_eng slow func, 471 registers, 2 macro pins: 253.0 to 341.8 ps, skew 62.7 ps after 11.5 ps of common-path credit (88.7 ps without it, 53.9 ps at the late derate alone), limit 80
    pass  hold_buffers  962 buffers, 96.7 of 3511.8 um2, 2.75% of standard-cell area, limit under 8%
    pass  slvt  1587 of 22816 cells, 6.96%, limit 25%
    pass  gray_spread  u_fifo_up.u_read_sync: 8 bits into clk_eng, spread 134.3 ps (9.3 ps at the late derate alone), limit 200
    pass  scan_flops  4570 of 4570 scan flops on 4 chains

(shift mode and the fast corner alike or better; ``clk_core`` at FF
56.7 ps.) ``clk_core`` insertion is now within its 350 ps (r72: 360.3 ps)
and the skew 83.4 ps against 80 (r72: 98.6 ps), as the routed trial of
7402e73 had read before its ECO stage (343.9 and 82.9 ps); the ECO stage
moved neither by more than 1.1 ps. The pair is the trial's: late
``u_buffer.g_entry[8].value[4]`` at 345.0 ps, early
``u_queue.waiting[1]`` (a free register, outside every clock gate) at
261.6 ps, with the partition pin as their only common point, so no
common-path credit.

The top
-------

The top was built anew from its floorplan on the partition's new views
(same settings as r74). The tree stage's balance now reads the
partitions' registers 8 ps sooner through the views (r74: 515.0 to
517.4 ps)::

    cts: pass 1 target 509.2 ps, 107 buffers added
    cts: pass 2 target 509.2 ps, 33 buffers added
    cts: after top registers 484.7 to 520.1 ps, SRAM clock pins 489.5 to 513.9 ps, partition registers (pin and view) 506.9 to 509.2 ps

Global route (15 min 39 s)::

    grt: before top registers 469.8 to 555.3 ps, SRAM clock pins 479.8 to 505.2 ps, partition registers (pin and view) 530.0 to 531.8 ps
    grt: balance step 30.7 ps
    grt: pass 1 target 555.3 ps, 84 buffers added
    grt: pass 2 target 555.3 ps, 38 buffers added
    grt: after top registers 511.5 to 558.8 ps, SRAM clock pins 526.7 to 551.0 ps, partition registers (pin and view) 530.0 to 531.8 ps

The target is the top's own latest register before the balance (555.3 ps,
r74: 550.4 ps), 23.5 ps after the partitions' registers. The first timing
repair made 1,032 resizes and 18 buffers for setup and 614 hold buffers
(r74: 1,041, 25 and 401); the stage's worst setup, -43.5 ps at SS, is on
the engine clocks' scan outputs that the flow's SDC times from the clock
port (the ``tool:`` row's paths), and the compares read +96.2 ps
(``u_port0/prog_count`` to ``grant_count[39]``). Detailed route: 1 h 37 min
at 12 threads, clean.

Probe sessions (the flow's ``run`` target with a script of their own) on
``5_1_grt`` with global-route parasitics and on ``6_final`` with its SPEF,
SS:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
   * - partition ``clk_core`` pins
     - 219.5 to 221.4 ps
     - 236.1 to 248.3 ps
   * - the top's registers (4,431), 10th / 50th / 90th percentile
     - 528.1 / 539.2 / 548.9 ps
     - 513.8 / 525.1 / 540.3 ps
   * - the top's registers, earliest and latest
     - 511.5 and 558.8 ps
     - 490.7 and 553.1 ps
   * - worst compare into ``u_scoreboard.grant_count``
     - +96.2 ps
     - -1.7 ps (``u_port7/prog_count[1]`` to ``grant_count[6]``)

As in r74, routing moved the partition pins 15 to 27 ps later and the
top's registers 14 ps sooner on the median, and the compares lost 98 ps
from global route (r74: 74.5 ps on ``grant_count[69]``).

Sign-off of the routed base
---------------------------

::

    signoff run signoff/wps_top.toml -j 12 -D variant=base -D port_variant=eco --out build/signoff/wps_top.base --record

(A first start at -j 4 beside the top's ECO stage was stopped with that
stage, since its DRC would have run past the session's last landing; the
items it had judged read as below.)

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/TT: 8 pins over; worst _29167_/C 0.33 ns (at most 0.32), _29261_/C 0.33 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst _29167_/C 0.3255 ns (at most 0.32), _29261_/C 0.3255 ns (at most 0.32)
            fail slew/func/SS: 25 pins over; worst _29167_/C 0.3436 ns (at most 0.32), _29261_/C 0.3436 ns (at most 0.32)
            (shift mode alike)
    FAIL  slack        27 of 36 items passed
            fail hold/shift/SS: -0.088026 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 10 of 12683 endpoints miss
            fail hold/shift/TT: -0.084666 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 24 of 12683 endpoints miss
            fail hold/shift/FF: -0.082975 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 64 of 12683 endpoints miss
            fail output_hold/shift/FF: -0.017425 ns (at least 0), u_port2/eng_tx_data[20] to eng2_tx_data[20]; 495 of 1119 endpoints miss
            fail setup/func/SS: -0.001727 ns (at least 0), u_port7/prog_count[1] to u_scoreboard.grant_count[6]$_SDFFE_PN0P_/D; 1 of 12693 endpoints miss
            fail output_setup/func/SS: -0.033852 ns (at least 0), u_port5/scan_out[2] to scan_out[26]; 8 of 1119 endpoints miss
            fail hold/func/SS: -0.26086 ns (at least 0), eng2_rx_data[102] to u_port2/eng_rx_data[102]; 1048 of 12679 endpoints miss
            fail hold/func/TT: -0.19965 ns (at least 0), eng2_rx_data[79] to u_port2/eng_rx_data[79]; 1048 of 12679 endpoints miss
            fail hold/func/FF: -0.16625 ns (at least 0), eng2_rx_data[79] to u_port2/eng_rx_data[79]; 1055 of 12679 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 79.961 ps (at most 60), u_fabric.gen_request[7].tag[8]$_DFF_P_/CLK; 19 of 4492 pins over
            fail slew/shift/TT: 79.961 ps (at most 60), u_fabric.gen_request[7].tag[8]$_DFF_P_/CLK; 19 of 4492 pins over

The run's verdict::

    SIGNOFF FAIL wps_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=22894 die_area_um2=1.1776e+05 core_area_um2=1.1469e+05 cell_area_um2=4392.7 wire_length_um=7.1185e+05 power_mw=243.93 period_ns=1.111 setup_slack_ns=-0.033852 hold_slack_ns=-0.26086 ...

The lock, DRC (1,400 s at 12 cores), LVS, equivalence, IR drop, routing
and levels pass (levels on the partition signed off inside this run);
goals stays open on the snapshot load measured at the pins. The figures
went to ``signoff.csv``.

Against r74's routed base:

* setup on the compares -1.7 ps on 1 endpoint (r74: -3.2 ps on 2);
* clock-pin slew at TT fails again, 80.0 ps on 19 pins of one leaf of
  ``u_fabric.gen_request[7]`` (r74: met), for the ECO stage's leaves
  pass, which in this run's ECO session found the same 19 pins and moved
  that leaf's buffers, and was stopped in the routing after it;
* output hold in shift fails at FF, -17.4 ps on 495 engine outputs of
  the partitions (r74: met; r73: -15.9 ps on 813), for the ECO stage's
  shift pass, which met it after r68's and r73's ECO;
* slew: 25 pins at SS up to 343.6 ps, 8 at TT and 6 at FF up to
  330.0 ps (r74: 33, 4 and 3 up to 341.0 ps), on data nets for the ECO
  stage's slew pass;
* shift hold on ``rst_core_n`` -88.0 ps (r74: -95.9 ps), which the ECO
  stage repairs;
* the two ``tool:`` rows, tried again: the engine inputs' hold -260.9 ps
  at SS on 1,048 endpoints, the engine clocks' scan outputs -33.9 ps on 8
  (r74: -263.0 and -17.1 ps).

Own checks of the routed top
----------------------------

``make -k check-clock-tree-top check-targets-top CHECK_PORT_VARIANT=eco
CHECK_TOP_VARIANT=base CHECK_THREADS=1`` (same build), flat over both
levels on one stitched SPEF, SS::

    FAIL  skew  clk_core slow func, 37223 registers, 33 macro pins: 429.1 to 574.8 ps, skew 139.8 ps after 5.8 ps of common-path credit (145.6 ps without it, 84.1 ps at the late derate alone) across both levels, limit 100
    note  skew  clk_core slow func: late u_port0/u_buffer.g_entry[8].value[4]$_DFF_P_/CLK at 574.8 ps, early u_fabric.gen_request[7].data[43]$_DFF_P_/CLK at 429.1 ps, common pin _36905_/Y
    pass  insertion  clk_core u_port0 slow func, 4099 registers, 2 macro pins: 574.8 ps from the top's clock port at u_port0/u_buffer.g_entry[8].value[4]$_DFF_P_/CLK, limit 600
    FAIL  skew  clk_core u_port0 slow func, 4099 registers, 2 macro pins: 460.6 to 574.8 ps, skew 83.3 ps after 29.4 ps of common-path credit (114.2 ps without it, 46.3 ps at the late derate alone), limit 80
    pass  hold_buffers  2365 buffers, 222.5 of 4392.7 um2, 5.07% of standard-cell area, limit under 10%
    pass  slvt  4118 of 30383 cells, 13.55%, limit 25%

(shift alike: 139.8 ps across both levels, 83.3 ps in place.) Against
r74:

* skew across both levels 139.8 ps (r74: 157.3 ps, r73: 142.9 ps), the
  lowest yet and still 39.8 ps over; the late derate alone reads 84.1 ps
  (r74: 104.0 ps);
* insertion to the partitions' registers 561.0 to 574.8 ps (r74: 578.9
  to 591.7 ps), since the partition's own latest register comes 14 ps
  sooner;
* skew inside each placed partition 83.3 to 83.4 ps (r74: 98.3 ps), the
  partition's own miss: the same pair as in the partition alone;
* the top's earliest register is again a request-data register behind
  its clock gate's ICGx1, now ``u_fabric.gen_request[7].data[43]``.

Trial: the top's clock gates upsized
------------------------------------

r74's earliest top register sat behind an ICGx1 whose delay the global
route read 17.5 ps higher than the routed layout. A trial on r74's
placement (a build folder of its own; the tree stage and global route
run through the flow's own targets at 6 threads, not routed) swapped the
top's 57 ICGx1 for ICGx3 before the tree was built. Probe sessions on
both global-route databases, SS:

.. list-table::
   :header-rows: 1

   * - figure
     - r74
     - ICGx3 trial
   * - clock gate CLK to GCLK, median and worst
     - 40.7 and 118.6 ps
     - 31.8 and 56.5 ps
   * - tree-stage balance, cells in its two passes
     - 85 and 39
     - 115 and 88
   * - global route's balance target
     - 550.4 ps (the top's latest register)
     - 538.1 ps (the partitions' registers)
   * - the top's registers, earliest and latest
     - 514.1 and 550.4 ps
     - 503.8 and 547.5 ps
   * - the top's registers, 10th / 50th / 90th percentile
     - 525.1 / 536.4 / 542.4 ps
     - 509.9 / 522.7 / 532.9 ps

``signoff run signoff/wps_top.toml --only equiv`` on the trial's
global-route database (copied as a variant's ``6_final.odb``) passed,
6 of 6 items: the synthesised netlist's ICGx1 and the layout's ICGx3
compare equal. The gates' delays halved, but the faster gated branches
land up to one whole balance step (30.8 ps) short of the target, so the
top's registers spread wider at global route and sit 14 ps sooner on the
median. It was not taken; what it lacks is a finer step in the top's
balance, as the partition's balance has.

Trial: a fine pass in the top's balance
---------------------------------------

Branch ``top-fine-balance`` (8aa6f58, not merged) adds to the top's
balance, after its two whole-step passes, a pass of BUFx6f chains whose
step is measured ahead of the largest register leaf's driver, rounding
to the nearest step and leaving the partition trunk alone. On r75's
placement (a build folder of its own; tree stage and global route by the
flow's own targets at 6 and 8 threads, not routed)::

    cts: fine step 16.9 ps (BUFx6f_ASAP7_75t_L)
    cts: fine pass target 509.2 ps, 94 buffers added
    cts: after the fine pass top registers 493.2 to 519.8 ps, SRAM clock pins 503.5 to 514.6 ps, partition registers (pin and view) 506.9 to 509.2 ps
    grt: after top registers 522.4 to 565.8 ps, SRAM clock pins 527.8 to 555.6 ps, partition registers (pin and view) 528.8 to 530.6 ps
    grt: fine step 17.1 ps (BUFx6f_ASAP7_75t_L)
    grt: fine pass target 557.4 ps, 197 buffers added
    grt: after the fine pass top registers 533.3 to 575.4 ps, SRAM clock pins 552.4 to 564.7 ps, partition registers (pin and view) 528.8 to 530.6 ps

A first version let the pass put two cells at the trunk's root (the
partitions' registers 563.9 to 565.7 ps, above the trunk's cap of
562.8 ps), hence the trunk's exclusion. At global route the top's
registers read 550.6 / 559.3 / 565.3 ps at the 10th, 50th and 90th
percentile (r75: 528.1 / 539.2 / 548.9 ps), the earliest 533.3 ps (r75:
511.5 ps); the compares +95.5 ps; 842 hold buffers in the first repair
(r75: 614). The top's registers now lie closer together but 29 ps after
the partitions' registers on the median, since the target is the top's
own latest sink before the balance (557.4 ps), 27 ps after the
partitions'. The pass alone moves the miss across levels from the top's
early registers to its late ones; it needs a target at the partitions'
registers, with the top's late branches taken earlier, and was not
taken.

What was not done
-----------------

* The top's ECO stage (stopped in its first detailed-routing pass), its
  second round and its threshold swaps, and the sign-off and own checks
  after them; ``make signoff`` resumes there in the same build folder.
* Flat timing, the top's scan shift, reset, snapshot and context-table
  checks on r75's layout (the function figures are r68's, on the same
  RTL).

Pictures: ``img/r75_wps_port.png`` (the partition after its ECO stage),
``img/r75_wps_top.png`` (the routed top before its ECO stage).
