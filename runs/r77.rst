r77: the top's ECO stages again on r76's routed top, setup and slew by threshold swaps
=====================================================================================

r77 takes r76's routed top (RTL of 690361f, partition views of r76's
partition ECO) and runs its ECO stages again with the scripts of 51c0f27,
in the same build folder, so that the stages up to the final database are
r76's: ``make -f flow/flow.mk PORT_ABSTRACT_FROM=eco top-vt`` at 12
threads. No RTL, constraint or partition file changed.

Why the ECO lost setup in r76
-----------------------------

r76's ECO func pass repaired the compares from -53.3 ps to +30.8 ps in its
session (60 resizes, 73 threshold swaps, 9 pin swaps, one clone, no
buffer), and the routed result read -116.3 ps. Probe sessions on r76's
databases (outside the flow, 2 to 4 threads):

* A resize keeps the extracted parasitics of the cell's nets in the
  session: on the routed base, ``replace_cell _31147_ INVx3_ASAP7_75t_R``
  left ``prog_count[37]`` at 23.5 fF of wire (24.2 fF before, the pin
  moved) and ``_10184_`` at 14.5 fF; an ``odb`` master swap of
  ``place10309`` left ``net10304`` at 26.3 fF. So the session's +30.8 ps
  was not read on ideal wires.
* The nets that the ECO routed again came back longer, on lower layers.
  Extracted wire capacitance, routed base and after r76's ECO:
  ``net12078`` 13.9 and 21.9 fF, ``net12077`` 9.4 and 20.4 fF,
  ``_10184_`` 14.5 and 24.4 fF, ``prog_count[37]`` 24.2 and 28.9 fF.
  Wire, half-perimeter and global-route guides (um):

  .. list-table::
     :header-rows: 1

     * - net
       - half-perimeter
       - base: guides / wire
       - after the ECO: guides / wire
     * - ``net12077``
       - 42.4
       - 53 / 45.6 (M2, M4)
       - 123 / 102.4 (M2 to M5)
     * - ``_10184_``
       - 53.0
       - 94 / 60.0 (47 um on M6)
       - 145 / 121.8 (M2 to M6, 16 um on M6)
     * - ``_11247_``
       - 63.0
       - 152 / 105.1 (96 um on M6, M7)
       - 171 / 127.6 (M2 to M6)
     * - ``prog_count[17]``
       - 102.7
       - 136 / 110.0 (94 um on M6, M7)
       - 159 / 150.2 (M4, M5)

  The cells did not move (same half-perimeter); the ECO's global route,
  on a top whose other nets keep their wires, sends the nets that it
  routes round the used tracks. A global route of r76's 312 func-pass nets
  alone gave 16,458 um of guides for 9,628 um of half-perimeter with the
  platform's 25% layer adjustment, and 14,928 um without it.
* Threshold swaps alone (the threshold-swap stage's script run on the
  routed base, no net routed): -53.3 ps to +5.7 ps on the compares after
  130 swaps in three rounds, hold at the top's registers unchanged.

51c0f27 therefore repairs setup and, first, slew by threshold swaps (a
cell to its SLVT twin, same outline and pin shapes) in the ECO's func pass
and in the threshold-swap stage, and keeps the resizer for the slew that
the swaps leave and for hold.

The ECO stage
-------------

Leaves pass: no register clock pin over 60 ps at TT, 85 s. Func pass, 275 s::

    eco: func  before  SS setup  -53.3 ps  hold   15.4 ps  slew slack  -26.5 ps (63 over)  cap over 0
    eco: slew round 0, 146 pins over at SS, TT and FF, 7 drivers, 7 swaps
    eco: func  swaps   SS setup  -53.3 ps  hold   15.4 ps  slew slack  -15.2 ps (22 over)  cap over 0
    eco: func  design  SS setup  -53.3 ps  hold   15.4 ps  slew slack   -8.9 ps (2 over)  cap over 0
    eco: setup round 0, 104 swaps, SS setup -10.3 ps
    eco: setup round 8, 2 swaps, SS setup 30.6 ps
    eco: func  repair  FF setup  312.6 ps  hold   10.0 ps  slew slack   13.7 ps (0 over)  cap over 0
    eco: func: 98 cells added, 0 removed, 0 resized or moved, 292 swapped in place
    eco: func pass took 275 s, 194 nets left to route, 292 threshold swaps

Shift pass: one 3-cell scan_clk chain (engine 1), shift hold from -109.7 ps
(``rst_core_n``) to +15.4 ps at SS, 17 slow buffers swapped to their twins
and 5 stepped up::

    eco: shift: 63 cells added, 0 removed, 5 resized or moved, 19 swapped in place
    eco: 313 nets to route, 0 of them without a global route
    eco: routing pass 0 took 636 s, 1682 violations
    eco: routing pass 5 took 24 s, 0 violations
    eco: routing took 1891 s
    eco: shift routed  SS setup 4925.4 ps  hold   13.4 ps  slew slack -173.8 ps (12 over)  cap over 0
    eco: shift routed  FF setup 5467.5 ps  hold   -7.3 ps  slew slack -157.7 ps (9 over)  cap over 0

(r76's round: 450 nets, 3,748 s, 4,879 violations after the first pass.)
A probe session on this result with the final stage's SDC (not sign-off's)
read the compares at +31.1 ps (``grant_count[19]``), and two other
endpoints short: ``u_dispatch.word0[10]`` -31.6 ps, from ``parser_data``
through its input hold buffers, and ``u_port1/scan_in[0]`` -22.2 ps.

Second round (``eco2``), func pass 118 s, shift pass and route 2,307 s::

    eco: func  before  SS setup  -35.4 ps  hold   13.4 ps  slew slack -173.8 ps (12 over)  cap over 0
    eco: slew round 0, 30 pins over at SS, TT and FF, 5 drivers, 1 swaps
    eco: func  design  SS setup  -35.4 ps  hold   13.4 ps  slew slack   -4.1 ps (2 over)  cap over 0
    eco: setup round 0, 26 swaps, SS setup 31.1 ps
    eco: func  setup   SS setup  -26.0 ps  hold   13.4 ps  slew slack   -4.1 ps (2 over)  cap over 0
    eco: func: 16 cells added, 0 removed, 0 resized or moved, 27 swapped in place
    eco: shift: 4 cells added, 0 removed, 5 resized or moved, 2 swapped in place
    eco: 48 nets to route, 0 of them without a global route
    eco: routing took 2134 s
    eco: shift routed  SS setup 4925.4 ps  hold   13.0 ps  slew slack -283.2 ps (17 over)  cap over 0
    eco: shift routed  FF setup 5470.4 ps  hold    9.8 ps  slew slack -196.9 ps (14 over)  cap over 0

The swaps' setup reading left out every partition pin, so it read +31.1 ps
while ``u_port1/scan_in[0]`` missed by 26.0 ps (the session's worst).
6b98526 judges setup at every endpoint but the engine clocks' scan outputs
(the ``output_setup`` tool row), and hold at every endpoint but the top's
ports and the partitions' ``eng_`` pins (the engine inputs' hold tool row).

The threshold-swap stage
------------------------

Run at 6b98526 on the second round's result. Since 6b98526 changes a file
that the ECO stage's key reads, ``make`` would have run both ECO rounds
again; the stage was run with those rounds' done files held as they were
(``make -f flow/flow.mk PORT_ABSTRACT_FROM=eco -o .../wps_top/done/eco -o
.../wps_top/done/eco2 -o .../wps_top/done/final -o
.../wps_port/done/abstract -o .../wps_port/done/eco top-vt``), and a build
of 6b98526 or later runs the ECO rounds again before it. A first start of
that command with relative paths for ``-o`` began the ECO stage again and
was stopped within a minute; it had deleted the first round's final files
(its second round's, which the swaps read, were untouched)::

    vt: before  SS setup -26.2 ps, hold floors SS 0.0 TT 0.0 FF 0.0
    vt: slew round 0, 45 pins over at SS, TT and FF, 6 drivers, 3 swaps
    vt: setup round 0, 3 swaps, SS setup 21.1 ps
    vt: after   FF register hold 9.8 ps
    vt: after   SS 15 pins over their slew limit
    vt: shift hold at SS 13.0 ps
    vt: shift hold at FF 9.8 ps

The slew that is left
---------------------

A probe session on the second round's result (final stage's SDC, SS) lists
the nets of the pins over 320 ps:

.. list-table::
   :header-rows: 1

   * - net, driver
     - loads
     - routed wire
     - half-perimeter
   * - ``net16423``, ``wire16428`` BUFx2
     - 4
     - 45.9 fF
     - 149.1 um
   * - ``net16422``, ``wire16427`` BUFx4f
     - 4
     - 52.4 fF
     - 146.3 um
   * - ``net16421``, ``wire16426`` BUFx3
     - 3
     - 38.0 fF
     - 114.4 um
   * - ``net16265``, ``wire16270`` BUFx4 (SL)
     - 4
     - 38.5 fF
     - 111.2 um
   * - ``net12399``, ``place12404`` BUFx6f (SL)
     - 4
     - 48.9 fF
     - 148.6 um
   * - ``net12856``, ``place12861`` BUFx4 (SL)
     - 1
     - 45.1 fF
     - 125.1 um

The first three buffers are the second round's design repair's, and
``wire16270`` the first round's: they and their nets are new, so the
session that added them timed those nets as ideal wires and sized the
buffers for none (the second round then swapped ``wire16270`` and stepped
it up once on its routed wire). The other two are long nets of buffers
that a round stepped up and routed again. The design repair on the
routed top needs the wire of what it adds, or should step up the existing
drivers alone, whose nets keep their extracted wire in the session (as
the probe above showed); neither is in this run.

Sign-off
--------

``signoff run signoff/wps_top.toml -j 12 -D variant=vt -D port_variant=eco
--out build/signoff/wps_top.r77 --record`` at 6b98526, 30 min (DRC
included), beside ``check-hold``::

    PASS  lock, placement, size, structure, design, grid, parasitics, corners, bench,
          macros, equiv, coverage, lvs, power, clocks, constrained, exceptions, sdc,
          ir, routing, gatesim, rtl, mutants, drc, levels
    FAIL  crossings    7 of 9 items passed
            fail unlisted/func: 104 crossings with no [[crossing]] entry: u_dispatch.port_enable[0] (clk_core) to u_port0.cfg_enable (clk_eng_0), ...
            fail other/u_regs.enable: u_regs.enable, u_port*.cfg_enable: matches no crossing that an earlier entry has not taken
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst place11723/A 0.5754 ns (at most 0.32), _29664_/B 0.5601 ns (at most 0.32)
            fail slew/func/TT: 14 pins over; worst place11723/A 0.5316 ns (at most 0.32)
            fail slew/func/FF: 14 pins over; worst place11723/A 0.5103 ns (at most 0.32)
            (shift mode alike)
    FAIL  slack        32 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row wps_top:slack:setup/func/SS: remove the row
            fail output_setup/func/SS: -0.048249 ns (at least 0), u_port4/scan_out[2] to scan_out[22]; 8 of 1119 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.25382 ns (at least 0), eng0_rx_data[46] to u_port0/eng_rx_data[46]; 1048 of 12697 endpoints miss [open: tool: ...]
            (TT -195.3 ps, FF -165.7 ps, the same 1,048 endpoints)
    OPEN  goals        2 of 3 items passed
            fail bench_max_snapshot_cycles: 385 (at most 180) [open: ...]
    SIGNOFF FAIL wps_top (not signed off): 25 passed; failed: crossings, slack, electrical; open: goals

Setup is met at every endpoint but the engine clocks' scan outputs (the
report's worst: +23.3 ps, ``scan_in[17]`` into ``u_port3``; the compares
+29.9 ps, ``u_port1`` to ``grant_count[37]``), shift hold at every corner
(+13.0 ps SS, +9.8 ps FF), and func hold but for the engine inputs.
Figures: 21,507 logic cells (23,574 in all), 31,455 placed, 173,523 over
both levels, utilization 64.5%, 775 mm of wire, DRC 0, IR drop 1.57%,
242.7 mW (estimate), clock-pin slew at TT 51.2 ps.

The crossings are the RTL change's: the port enable leaves
``u_dispatch.port_enable`` since 690361f, and the three low bits of each
partition's read length are constant outputs, which the partition's view
gives no timing arc, so they read as asynchronous. dba28cf names both and
removes the setup row; on the same database ``signoff run
signoff/wps_top.toml -j 3 -D variant=vt -D port_variant=eco --only
crossings,slack,electrical --out build/signoff/wps_top.r77.only``::

    PASS  crossings    10 of 10 items passed
    OPEN  slack        32 of 36 items passed
    OPEN  electrical   7 of 13 items passed
    SIGNOFF PARTIAL wps_top (not signed off): 1 passed; open: slack, electrical

Own checks
----------

In the same build, ``make -k check-hold CHECK_TOP_VARIANT=vt
CHECK_PORT_VARIANT=eco CHECK_THREADS=2``::

    pass  hold  func slow, engine inputs set aside: worst 13.0 ps, no endpoint below 0
    pass  hold  func fast, engine inputs set aside: worst 9.8 ps, no endpoint below 0

``make -k check-clock-tree-top check-targets-top check-flat check-scan-top
CHECK_TOP_VARIANT=vt CHECK_PORT_VARIANT=eco CHECK_THREADS=2``, clock trees
and targets (slow corner; func and shift alike)::

    FAIL  skew  clk_core slow func, 37568 registers, 33 macro pins: 419.3 to 570.3 ps, skew 145.7 ps after 5.2 ps of common-path credit (150.9 ps without it, 90.7 ps at the late derate alone) across both levels, limit 100
    note  skew  clk_core slow func: late u_port3/u_buffer.g_entry[20].value[4]$_DFF_P_/CLK at 570.3 ps, early u_snapshot.gen_bank_hold[4].hold_data[41]$_DFF_P_/CLK at 419.3 ps, common pin _40576_/Y
    pass  insertion  clk_core u_port3 slow func, 4141 registers, 2 macro pins: 570.3 ps from the top's clock port, limit 600
    FAIL  skew  clk_core u_port3 slow func, 4141 registers, 2 macro pins: 457.7 to 570.3 ps, skew 83.9 ps after 28.7 ps of common-path credit, limit 80
    pass  skew  clk_eng_0 u_port0 slow func, 471 registers, 2 macro pins: 298.7 to 384.3 ps, skew 51.6 ps after 24.3 ps of common-path credit, limit 80
    pass  hold_buffers  2047 buffers, 197.4 of 4501.5 um2, 4.39% of standard-cell area, limit under 10%
    pass  slvt  3785 of 31455 cells, 12.03%, limit 25%

(the eight partitions in place read 82.9 to 83.9 ps, the partition's own
miss; at FF the skew across levels is 124.1 ps.)

Flat timing over both levels (one stitched SPEF)::

    FAIL  setup  func slow: WNS -137.5 ps, TNS -1091.2 ps
    pass  hold  func slow: WNS 13.0 ps, TNS 0.0 ps
    pass  engine_inputs  hold func slow: worst 50.7 ps
    pass  engine_scan_outputs  setup func slow: worst 269.3 ps
    FAIL  hold  shift slow: WNS -110.6 ps, TNS -14971.4 ps
    pass  hold  func fast: WNS 7.9 ps, TNS 0.0 ps
    pass  engine_inputs  hold func fast: worst 21.2 ps
    FAIL  hold  shift fast: WNS -121.9 ps, TNS -38453.4 ps
    FAIL  engine_outputs  hold shift fast: worst -32.0 ps

The func setup misses run from the engine clocks' scan inputs
(``scan_in[11]``) into the partitions' synchronisers
(``u_port1/u_fifo_down.u_write_sync.stage1[6]``); the shift hold misses are
the partitions' own Gray crossings (``u_port3/u_fifo_down.read_gray[3]`` to
``u_read_sync.stage1[3]``), as in r68 (-168.1, -170.8 and -199.0 ps
there). Scan shift through every chain of the top::

    pass  scan_flops  41397 of 41397 scan flops on 36 chains
    scan_shift: 0 failures

.. image:: img/r77_wps_top.png
   :alt: wps_top after its ECO stages and threshold swaps, placement density, r77
