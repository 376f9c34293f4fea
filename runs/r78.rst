r78: the top's ECO stages again on r76's routed top, the design repair on a wire estimate
========================================================================================

r78 takes r76's routed top (RTL of 690361f, partition views of r76's
partition ECO) and runs its ECO stages again with the scripts of e331370,
in r76's and r77's build folder: ``make -f flow/flow.mk
PORT_ABSTRACT_FROM=eco top-vt`` at 12 threads (8 for the ECO rounds), on a
checkout of e331370. Every stage up to the routed top is r76's; both ECO
rounds and the threshold swaps ran at e331370, so a build of e331370 or of
a later commit that leaves the flow's files as they are repeats them. No
RTL, constraint or partition file changed.

What r77 left
-------------

r77's final database had 15 pins over the 320 ps slew limit at SS (up to
575.4 ps) on six long nets whose drivers an ECO round had added or
stepped up. Probe sessions on that database (outside the flow, 2 threads,
SS):

* The six nets run along the channel at y = 159 um past the partitions'
  ``desc_data`` pins. They were routed by the ECO with 113 to 229 vias for
  186 to 282 um of wire (111 to 149 um of half-perimeter); the top's long
  nets from the main route have a median of 21 vias per 100 um.
  Per um of half-perimeter they carry 0.33 to 0.36 fF and 0.055 to
  0.068 kohm, against the platform's wire estimate of 0.17 fF and
  0.032 kohm.
* A stronger driver does not mend them: ``BUFx24`` on the worst net still
  leaves 451 ps at its far load, since the wire's own RC dominates.
* ``repair_design`` on the platform's estimate splits such a net into
  segments of 92 to 146 um; with ``set_wire_rc`` at 0.060 kohm and
  0.35 fF per um it splits them into 48 to 78 um, with eight BUFx2 and
  BUFx3 buffers.
* ``set_load`` on a new net is taken as a lumped load, while an old
  driver that the repair split keeps the whole net's extracted load in
  the session (``net12372``: 49.0 fF after the split, 50.2 fF before); the
  session has no way to drop one net's parasitics.

cfe8070 therefore runs the func pass's design repair with the routed
top's wire figures (0.060 kohm, 0.35 fF per um) and times each buffer that
it adds with a lumped load of 0.35 fF per um of its net's half-perimeter,
stepping it up from x2 to x24 until its output slew, with the wire's Elmore
ramp added in quadrature, stays within 304 ps.

First trial
-----------

cfe8070 on r76's routed top, first round only. Routed, 7 pins stayed over
at SS (worst 458.6 ps), on the nets of ``place11724`` and ``place12377``,
which the shift pass had stepped up from BUFx5 to BUFx6f to mend their
slew; routed again with their new outline, ``net11719`` went from 178 to
223 um of wire and from 112 to 189 vias, and ``net12372`` from 195 to
267 um and from 110 to 183 vias (far loads 458.6 and 457.2 ps). The trial
was stopped in its second round. e331370 repairs slew to within 5% of the
limit (``-slew_margin 5 -cap_margin 5``) in the func pass, and the shift
pass's slow-buffer loop swaps thresholds only and leaves a buffer that a
swap does not mend to the next round.

The ECO stage
-------------

First round (``eco``), leaves pass 101 s, func pass 242 s::

    eco: func  before  SS setup  -53.3 ps  hold   15.4 ps  slew slack  -26.5 ps (63 over)  cap over 0
    eco: slew round 0, 146 pins over at SS, TT and FF, 7 drivers, 7 swaps
    eco: func  swaps   SS setup  -53.3 ps  hold   15.4 ps  slew slack  -15.2 ps (22 over)  cap over 0
    eco: 68 buffers of the design repair timed on their estimated wires
    eco: func  design  SS setup  -53.3 ps  hold   15.4 ps  slew slack    4.2 ps (0 over)  cap over 0
    eco: setup round 8, 2 swaps, SS setup 30.6 ps
    eco: func  repair  FF setup  312.6 ps  hold   10.0 ps  slew slack   32.5 ps (0 over)  cap over 0
    eco: func: 163 cells added, 0 removed, 0 resized or moved, 291 swapped in place

The 68 buffers drive 15 to 74 um of estimated wire each (59 BUFx2, three
BUFx3, one BUFx6f and five BUFx16f, as the repair chose them); their
estimated output slews were 32 to 171 ps, so the estimate stepped none of
them up, and the repair's own splitting on the routed wire figures did the
work. The shift pass built one 3-cell ``scan_clk`` chain and
repaired shift hold from -109.7 ps (``rst_core_n``) to +15.4 ps at SS; one
buffer (``input1155``) stayed over 304 ps in the session and was left to
the next round. Both passes' 402 nets were routed once::

    eco: shift: 63 cells added, 0 removed, 0 resized or moved, 0 swapped in place
    eco: 402 nets to route, 0 of them without a global route
    eco: routing pass 0 took 642 s, 3304 violations
    eco: routing pass 5 took 336 s, 0 violations
    eco: routing took 3200 s
    eco: shift routed  SS setup 4928.2 ps  hold   -2.5 ps  slew slack    4.4 ps (0 over)  cap over 0
    eco: shift routed  FF setup 5469.0 ps  hold  -16.2 ps  slew slack   32.8 ps (0 over)  cap over 0

No pin is over its slew limit after routing at any corner (r77 after its
first round: 12 at SS). Func setup read -33.9 ps at SS on the routed
result, and hold -2.5 ps SS, -16.2 ps FF.

Second round (``eco2``), func pass 125 s, shift pass and route 2,184 s::

    eco: func  before  SS setup  -33.9 ps  hold   -2.5 ps  slew slack    4.4 ps (0 over)  cap over 0
    eco: 9 buffers of the design repair timed on their estimated wires
    eco: setup round 0, 36 swaps, SS setup 31.7 ps
    eco: func  repair  SS setup   31.7 ps  hold   14.7 ps  slew slack    4.4 ps (0 over)  cap over 0
    eco: func: 28 cells added, 0 removed, 0 resized or moved, 36 swapped in place
    eco: shift: 4 cells added, 0 removed, 0 resized or moved, 0 swapped in place
    eco: 57 nets to route, 0 of them without a global route
    eco: routing pass 5 took 148 s, 0 violations
    eco: shift routed  SS setup 4927.1 ps  hold   14.0 ps  slew slack    3.9 ps (0 over)  cap over 0
    eco: shift routed  FF setup 5469.4 ps  hold    9.9 ps  slew slack   32.4 ps (0 over)  cap over 0

The threshold-swap stage found nothing to do (78 s and 59 s)::

    vt: before  SS setup 30.6 ps, hold floors SS 0.0 TT 0.0 FF 0.0
    vt: slew round 0, 0 pins over at SS, TT and FF, 0 drivers, 0 swaps
    vt: after   SS 0 pins over their slew limit
    vt: shift hold at SS 12.8 ps
    vt: shift hold at FF 9.9 ps

Sign-off
--------

``signoff run signoff/wps_top.toml -j 12 -D variant=vt -D port_variant=eco
--out build/signoff/wps_top.r78 --record`` on a checkout of e331370 with
the configuration of main (the crossing entries of dba28cf), 27 min::

    PASS  lock, size, placement, structure, design, crossings, grid, equiv,
          parasitics, corners, macros, bench, coverage, power, lvs, clocks,
          exceptions, constrained, sdc, ir, gatesim, rtl, routing, mutants,
          drc, levels
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/*: nothing fails under the pending row wps_top:electrical:slew/*/*: remove the row
    OPEN  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.048092 ns (at least 0), u_port4/scan_out[2] to scan_out[22]; 8 of 1119 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.25382 ns (at least 0), eng0_rx_data[46] to u_port0/eng_rx_data[46]; 1048 of 12697 endpoints miss [open: tool: ...]
            (TT -195.3 ps, FF -165.7 ps, the same 1,048 endpoints)
    OPEN  goals        2 of 3 items passed
            fail bench_max_snapshot_cycles: 385 (at most 180) [open: ...]
    SIGNOFF FAIL wps_top (not signed off): 26 passed; failed: electrical; open: slack, goals

The slew row was removed; ``signoff run signoff/wps_top.toml -j 2 -D
variant=vt -D port_variant=eco --only electrical,slack --out
build/signoff/wps_top.r78.only`` on the same database then reads:

::

    OPEN  slack        32 of 36 items passed
            (the two tool: rows as above)
    PASS  electrical   13 of 13 items passed
    SIGNOFF PARTIAL wps_top (not signed off): 1 passed; open: slack

Every miss of the top's sign-off on this database is now on a pending row:
the two ``tool:`` rows and the snapshot goal.

Setup at SS is met at every endpoint but the eight engine clocks' scan
outputs of the ``tool:`` row (-48.1 ps, ``u_port4/scan_out[2]`` to
``scan_out[22]``); the worst ``clk_core`` path is +30.6 ps (``u_port1`` to
``u_scoreboard.grant_count[0]``) and the worst path between clock domains
+74.8 ps (``u_regs.held_address[3]`` to ``u_regs.read_data[9]``). Hold in
shift is met at every corner (+12.9 ps SS, +14.3 ps TT, +9.9 ps FF), and
func hold at every endpoint but the 1,048 engine inputs of the other
``tool:`` row. Both ``tool:`` rows were tried again with signoff 1.6d and
stand, with the same cause. Figures: 21,507 logic cells (23,574 in all),
31,532 placed, 173,523 over both levels, cell area 4,507.8 um2,
utilization 64.5%, 777 mm of wire and 536,926 vias, DRC 0, IR drop 1.57%,
242.7 mW (estimate), clock-pin slew at TT 51.1 ps.

Own checks
----------

In the same build, ``make -k check-hold CHECK_TOP_VARIANT=vt
CHECK_PORT_VARIANT=eco CHECK_THREADS=2``::

    note  engine_inputs  hold func slow: set aside, worst -253.8 ps on 1048 endpoints
    pass  hold  func slow, engine inputs set aside: worst 14.0 ps, no endpoint below 0
    note  engine_inputs  hold func fast: set aside, worst -165.7 ps on 1048 endpoints
    pass  hold  func fast, engine inputs set aside: worst 9.9 ps, no endpoint below 0

``make -k check-clock-tree-top check-targets-top check-flat check-scan-top
CHECK_TOP_VARIANT=vt CHECK_PORT_VARIANT=eco CHECK_THREADS=2``, clock trees
and targets (slow corner; func and shift alike)::

    FAIL  skew  clk_core slow func, 37568 registers, 33 macro pins: 419.3 to 572.4 ps, skew 147.8 ps after 5.2 ps of common-path credit (153.1 ps without it, 92.2 ps at the late derate alone) across both levels, limit 100
    note  skew  clk_core slow func: late u_port3/u_buffer.g_entry[20].value[4]$_DFF_P_/CLK at 572.4 ps, early u_snapshot.gen_bank_hold[4].hold_data[41]$_DFF_P_/CLK at 419.3 ps, common pin _40576_/Y
    pass  insertion  clk_core u_port3 slow func, 4141 registers, 2 macro pins: 572.4 ps from the top's clock port at u_port3/u_buffer.g_entry[20].value[4]$_DFF_P_/CLK, limit 600
    FAIL  skew  clk_core u_port3 slow func, 4141 registers, 2 macro pins: 459.1 to 572.4 ps, skew 83.8 ps after 29.5 ps of common-path credit (113.2 ps without it, 47.7 ps at the late derate alone), limit 80
    pass  skew  clk_eng_0 u_port0 slow func, 471 registers, 2 macro pins: 298.7 to 384.3 ps, skew 51.6 ps after 24.3 ps of common-path credit (85.6 ps without it, 40.4 ps at the late derate alone), limit 80
    pass  hold_buffers  2053 buffers, 198.0 of 4507.8 um2, 4.39% of standard-cell area, limit under 10%
    pass  slvt  3772 of 31532 cells, 11.96%, limit 25%

(the eight partitions in place read 82.9 to 83.8 ps, the partition's own
miss; at FF the skew across levels is 126.2 ps and each partition's
55.2 to 55.9 ps; r77 read 145.7 ps across both levels and 82.9 to
83.9 ps in the partitions at SS.)

Flat timing over both levels (one stitched SPEF)::

    FAIL  setup  func slow: WNS -137.3 ps, TNS -1082.8 ps
    pass  hold  func slow: WNS 14.0 ps, TNS 0.0 ps
    pass  engine_inputs  hold func slow: worst 50.7 ps
    pass  engine_scan_outputs  setup func slow: worst 269.8 ps
    FAIL  hold  shift slow: WNS -112.8 ps, TNS -15122.6 ps
    pass  hold  func fast: WNS 7.9 ps, TNS 0.0 ps
    pass  engine_inputs  hold func fast: worst 21.2 ps
    FAIL  hold  shift fast: WNS -123.9 ps, TNS -38066.7 ps
    FAIL  engine_outputs  hold shift fast: worst -31.6 ps

The misses are r77's: the engine clocks' scan inputs into the partitions'
synchronisers in func setup (``scan_in[11]`` into
``u_port1/u_fifo_down.u_write_sync.stage1[6]``), and the partitions' own
Gray crossings in shift hold (``u_port3/u_fifo_down.read_gray[3]`` to
``u_read_sync.stage1[3]``). Scan shift through every chain of the top::

    pass  scan_flops  41397 of 41397 scan flops on 36 chains
    scan_shift: 0 failures

.. image:: img/r78_wps_top.png
   :alt: wps_top after its ECO stages and threshold swaps, placement density, r78
