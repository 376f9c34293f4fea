Runs
====

Each run that decided something has a record beside this table. Slack is in
picoseconds at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, scan flops and clock gates in the netlist, and ``test_mode``
and ``scan_en`` free as the flow leaves them. WNS is the worst setup slack
(positive when met). Hold before the clock tree is taken with ideal clocks
and is not acted on. A commit marked + had changes not yet committed on top
of it. Cells are placed standard cells without taps, area is their area,
and utilization counts cells, taps and macros over the core after
placement. Overflow and DRC are given only for runs that routed. Figures
that rest on the partition's views or on the typical-only memory views are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 9 8 14 7 5 7 7 5 9 9 7 8

   * - run
     - date
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - util.
     - commit
   * - r01
     - 2026-12-24
     - wps_port
     - placement (depth 8)
     - +157.2
     - 0
     - -9.6
     -
     -
     - 21,969
     - 3,384
     - 69%
     - 6871b25+
   * - r02
     - 2026-12-24
     - wps_port
     - early sign-off: sdc FAIL
     -
     -
     -
     -
     -
     - 21,969
     -
     -
     - 6871b25+
   * - r03
     - 2026-12-24
     - wps_top
     - synthesis; early: sdc FAIL
     -
     -
     -
     -
     -
     - 22,863
     -
     -
     - 6871b25+
   * - r04
     - 2026-12-24
     - wps_port
     - placement, views; early PARTIAL
     - +165.9
     - 0
     -
     -
     -
     - 22,513
     - 4,039
     - 70%
     - caf250a+
   * - r05
     - 2026-12-24
     - wps_top
     - placement
     - +157.4
     - 0
     - -98.8
     -
     -
     - 26,061
     - 3,771
     - 62%
     - caf250a+
   * - r06
     - 2026-12-24
     - wps_port
     - CI flow: FAIL
     -
     -
     -
     -
     -
     -
     -
     -
     - caf250a+
   * - r07
     - 2026-12-24
     - wps_port
     - placement (depth 4); CI flow pass
     - +119.0
     - 0
     - -10.9
     -
     -
     - 20,282
     - 3,133
     - 65%
     - fb59cce+
   * - r08
     - 2026-12-24
     - wps_top
     - early sign-off PARTIAL
     -
     -
     -
     -
     -
     -
     -
     -
     - fb59cce+
   * - r09
     - 2026-12-24
     - wps_port
     - placement (54% outline)
     - +68.9
     - 0
     - -7.7
     -
     -
     - 20,403
     - 3,142
     - 53.8%
     - d40fc92+
   * - r10
     - 2026-12-24
     - wps_top
     - placement (new outline)
     - -3,120.8
     - -216,623.7
     - -123.7
     -
     -
     - 26,409
     - 3,803
     - 63.9%
     - d40fc92+
   * - r13
     - 2026-12-24
     - wps_top
     - placement (test inputs fixed)
     - +162.4
     - 0
     - -123.7
     -
     -
     - 26,456
     - 3,809
     - 64%
     - de79086+
   * - r20
     - 2026-12-24
     - wps_port
     - clock tree: FAIL (RSZ-0060)
     -
     -
     -
     -
     -
     -
     -
     -
     - 31d187e+
   * - r21
     - 2026-12-24
     - wps_port
     - clock tree, global route
     - -23.0
     - -914.3
     - +4.1
     - 0
     -
     - 25,680
     - 3,657
     - 61.2%
     - 31d187e+
   * - r22
     - 2026-12-24
     - wps_port
     - detailed route
     -
     -
     -
     -
     - 0
     - 25,680
     - 3,657
     - 61.2%
     - 31d187e+
   * - r41
     - 2026-12-24
     - wps_top
     - clock tree (scratch): not usable
     - -4,635.6
     - -4,011,439.6
     - -2,869.7
     -
     -
     - 29,832
     -
     -
     - 31d187e+
   * - r23
     - 2026-12-24
     - wps_port
     - final stage, views
     - +14.2
     - 0
     - -2.2
     -
     -
     - 25,680
     - 3,657
     - 61%
     - 7b1b248
   * - r24
     - 2026-12-24
     - wps_port
     - sign-off: FAIL (equiv, rtl, crossings, slack, record)
     - +14.2
     -
     - -56.9 (shift)
     -
     -
     -
     - 3,657
     -
     - c9417a5+
   * - r25
     - 2026-12-24
     - wps_port
     - sign-off, recorded: FAIL (hold)
     - +14.2
     -
     - -56.9 (shift)
     -
     - 0
     - 25,680
     - 3,657
     - 61.2%
     - 4f7269b
   * - r42
     - 2026-12-24
     - wps_top
     - placement (routed partition's views)
     - +99.1
     - 0
     - -21.7
     -
     -
     - 26,412
     - 3,805
     - 63.9%
     - 7b1b248
   * - r43
     - 2026-12-24
     - wps_top
     - clock tree: FAIL (RSZ-0060)
     - -275.9
     -
     - -97.8
     -
     -
     -
     -
     -
     - 7b1b248+
   * - r44
     - 2026-12-24
     - wps_top
     - clock tree; global route stopped
     - -312.9
     - -12,908.7
     - -5.1 (SS)
     - 0
     -
     - 32,177
     -
     -
     - 7b1b248+
   * - r45
     - 2026-12-24
     - wps_top
     - clock tree, global route
     - -152.3
     - -283.2
     - +4.5
     - 0
     -
     - 34,339
     - 4,537
     - 64.6%
     - c4a7092
   * - r46
     - 2026-12-24
     - wps_top
     - detailed route, GDS
     - -57.2
     - -525.3
     - -6.5
     - 0
     - 0
     - 34,339
     - 4,537
     - 64.6%
     - c4a7092+
   * - r47
     - 2026-12-24
     - wps_top
     - whole sign-off: FAIL (slack, clocks, electrical, levels)
     - -57.2
     -
     - -591.6
     - 0
     - 0
     - 34,339
     - 4,537
     - 64.6%
     - 4e3da52+
   * - r26
     - 2026-12-24
     - wps_port
     - rebuilt, detailed route, GDS
     - -0.2
     -
     - +7.1
     - 0
     - 0
     - 24,727
     - 3,675
     - 61.5%
     - b51bc16
   * - r27
     - 2026-12-24
     - wps_port
     - whole sign-off, recorded: OPEN (slack, clocks)
     - -0.2
     -
     - +7.1
     -
     - 0
     - 24,727
     - 3,675
     - 61.5%
     - b51bc16+
   * - r48
     - 2026-12-25
     - wps_top
     - rebuilt, detailed route, GDS, whole sign-off: OPEN (slack, clocks, electrical, levels, goals)
     - -44.4
     - -405.1
     - -178.5 (shift output)
     - 0
     - 0
     - 31,358
     - 4,426
     - 64.5%
     - c1d9441
   * - r49
     - 2026-12-25
     - wps_top
     - trial tree, global route
     - 0.0
     -
     - -30.3
     - 0
     -
     -
     -
     -
     - 48d9453
   * - r50
     - 2026-12-25
     - wps_port
     - ECO trial, stopped in detailed route
     - +8.1 (ECO session)
     -
     - +10.0 (ECO session)
     -
     -
     -
     -
     -
     - 2f23eac
   * - r51
     - 2026-12-25
     - wps_port
     - ECO on r26 (97 nets rerouted), GDS; sign-off slack, clocks, electrical on its database
     - +8.7
     - 0
     - +2.6
     -
     - 0
     - 24,772
     - 3,681
     - 61.6%
     - 195d228
   * - r52
     - 2026-12-25
     - wps_top
     - ECO trials on r48, stopped in detailed route
     - +7.0 (ECO session)
     -
     - +10.1 (ECO session)
     -
     -
     -
     -
     -
     - c6ad876
   * - r53
     - 2026-12-25
     - wps_port
     - routed, GDS, whole sign-off (FAIL: slew, shift hold at rst_eng_n; open: clock slew)
     - +23.8
     - 0
     - -18.2 (shift FF)
     - 0
     - 0
     - 22,556
     - 3,464
     - 58.5%
     - 272164f
   * - r55
     - 2026-12-25
     - wps_top
     - tree trial on tree-stage partition views, tree stage and global route
     - -146.8 (flow)
     -
     - -13.0 (flow)
     - 0
     -
     -
     -
     -
     - 1df94df
   * - r54
     - 2026-12-25
     - wps_port
     - ECO on r53, stopped in its second detailed route (DRT-1231)
     - +17.1 (ECO session)
     -
     - +10.2 (ECO session)
     -
     -
     -
     -
     -
     - 1138e99
   * - r59
     - 2026-12-25
     - wps_port
     - routed from the tree stage, sign-off whole; ECO copied (no violation)
     - +65.6 (sign-off)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 22,442
     - 3,458
     - 58.4%
     - 1400662
   * - r58
     - 2026-12-25
     - wps_port
     - clock tree balanced again at global route (trial, not routed)
     - -52.5 (flow, scan_en)
     -
     - +9.0 (flow)
     - 0
     -
     -
     -
     -
     - 7587514
   * - r57
     - 2026-12-25
     - wps_port
     - ECO on r53, routed pass by pass (76.2 min at 4 threads)
     - +20.5 (ECO session)
     - 0
     - +1.6 (ECO session, FF)
     -
     - 0
     -
     -
     -
     - c74d82e
   * - r56
     - 2026-12-25
     - wps_top
     - new clock tree on the partition of r53, tree stage and global route (trial)
     - -24.3 (flow)
     -
     - +10.0 (flow)
     - 0
     -
     -
     -
     -
     - 2fc8772
   * - r60
     - 2026-12-25
     - wps_top
     - routed on the partition of r59 with the tree of r48, sign-off whole
     - -55.8 (sign-off)
     -
     - -232.0 (engine inputs)
     - 0
     - 0
     - 31,932
     - 4,481
     - 64.5%
     - c8bfaec
   * - r61
     - 2026-12-25
     - wps_top
     - ECO stage on r60, routed again with 571 violations left
     - -67.9 (ECO session)
     -
     - -12.2 FF (ECO session)
     -
     - 571
     -
     -
     -
     - 68fbb6d
   * - r62
     - 2026-12-25
     - wps_port
     - release 1.0: rebuilt from a clean checkout, identical to r59 through routing, ECO copied, SIGNOFF PASS
     - +65.6 (sign-off)
     -
     - +7.5 FF
     - 0
     - 0
     - 22,442
     - 3,458
     - 58.4%
     - 7c0b8b3
   * - r62
     - 2026-12-25
     - wps_top
     - release 1.0: routed with the tree of r56, sign-off whole (OPEN)
     - -70.3 (sign-off)
     -
     - -232.1 (engine inputs)
     - 0
     - 0
     - 31,144
     - 4,464
     - 64.5%
     - 7c0b8b3
   * - r63
     - 2026-12-25
     - wps_top
     - ECO stage in two passes on r62, routed clean, sign-off whole (FAIL on two pending rows that covered nothing)
     - -10.1 (sign-off)
     -
     - -232.1 (engine inputs); -4.0 shift FF
     - 0
     - 0
     - 31,362
     - 4,492
     - 64.5%
     - 38b0976
   * - r64
     - 2026-12-25
     - wps_top
     - make signoff with the ECO stage (setup margin 20 ps, scan inputs' shift hold budget 15 ps earlier), routed clean
     - -7.4 (sign-off)
     -
     - -232.1 (engine inputs); -1.2 shift FF
     - 0
     - 0
     - 31,369
     - 4,493
     - 64.5%
     - 657c767
   * - r65
     - 2026-12-26
     - wps_top
     - make signoff with the ECO stage (clock gates timed in shift, slow clock leaves split and routed first, scan outputs out of the setup repair), routed clean; a first trial's router crashed on a database written after extraction
     - -2.9 (sign-off)
     -
     - -232.1 (engine inputs); shift met, +3.3 FF
     - 0
     - 0
     - 31,382
     - 4,495
     - 64.5%
     - acbacec (ECO), e4efde1 (sign-off)
   * - r66
     - 2026-12-26
     - wps_top
     - second ECO round on r65 (trial by hand): setup repair stopped with SIGSEGV in the global router's callbacks, with and without buffer removal
     - -2.9 (session)
     -
     -
     -
     -
     -
     -
     -
     - c0990fa, 4cbb778
   * - r67
     - 2026-12-26
     - wps_top
     - make signoff with split leaves beside their buffer, setup repaired to 30 ps, and the new threshold-swap stage (15 SLVT swaps, nothing rerouted); setup met, one capacitance miss at FF; a first trial stopped on DRT-0222
     - +9.3 (sign-off)
     -
     - -232.1 (engine inputs); shift met
     - 0
     - 0
     - 31,389
     - 4,495
     - 64.5%
     - ccf3ca0 (ECO), 484793f (sign-off)
   * - r68
     - 2026-12-26
     - wps_port
     - make signoff on the RTL whose request register takes reads first (d468641), rebuilt to GDS with its ECO stage; views with derated input checks; SIGNOFF PASS
     - +3.4 (sign-off)
     -
     - +9.0 FF
     - 0
     - 0
     - 22,776
     - 3,506
     - 59.1%
     - 48545c2
   * - r68
     - 2026-12-26
     - wps_top
     - make signoff, rebuilt on r68's partition views; ECO with a 5% capacitance margin and hold repair held to the setup margin, then a second round without setup repair (two SIGSEGV trials), then 66 threshold swaps; setup and slew miss
     - -23.3 (sign-off)
     -
     - -262.5 (engine inputs); shift met
     - 0
     - 0
     - 30,878
     - 4,410
     - 64.5%
     - a6098d6 (ECO), 4422225 (second round), 48545c2 (sign-off)
   * - r69
     - 2026-12-26
     - wps_top
     - make signoff on the views with input slew limits (ae49bfb, b963394 for the ECO): routed clean, stopped in the ECO's leaves pass when the build machine was replaced; no sign-off reading
     - -72.5 (routed, probe)
     -
     -
     - 0
     - 0
     -
     -
     -
     - ae49bfb, b963394 (ECO)
   * - r72
     - 2026-12-26
     - wps_port
     - make signoff from an empty build folder with the Gray buses kept together; SIGNOFF PASS; Gray spread met, clk_core skew 98.6 ps
     - +17.9 (sign-off)
     -
     - +4.4 FF
     - 0
     - 0
     - 22,790
     - 3,508
     - 59.1%
     - 47c0e86
   * - r72
     - 2026-12-26
     - wps_top
     - make signoff with the partition trunk on its own route, stopped before the ECO stage; the routed base signed off by hand
     - -86.1 (sign-off, base)
     -
     - -262.7 (engine inputs); shift -85.3 (no ECO)
     - 0
     - 0
     - 30,472
     - 4,375
     - 64.4%
     - 47c0e86
   * - r73
     - 2026-12-27
     - wps_top
     - make signoff on r72's partition with the global-route balance counting the partitions' registers 40 ps later, stopped before the ECO stage; the routed base signed off by hand (SIGNOFF FAIL, 25 passed); insertion to the partitions' registers within 600 ps
     - -40.3 (sign-off, base)
     -
     - -262.7 (engine inputs); shift -86.9 (no ECO)
     - 0
     - 0
     - 31,318
     - 4,439
     - 64.5%
     - 9c51a0d
   * - r74
     - 2026-12-27
     - wps_top
     - make signoff on r72's partition with the global route's 95 ps setup margin and resistance-aware layer assignment, stopped before the ECO stage; the routed base signed off by hand (SIGNOFF FAIL, 26 passed); compares -3.2 ps, clock-pin slew and output hold in shift met
     - -3.2 (sign-off, compares, base)
     -
     - -263.0 (engine inputs); shift -95.9 (no ECO)
     - 0
     - 0
     - 30,176
     - 4,372
     - 64.5%
     - b10c0ca
   * - r74 trial
     - 2026-12-27
     - wps_port
     - r72's placement with the tree balance's single-load chains at their load (7402e73), routed without its ECO stage; clk_core skew 82.9 ps, insertion 343.9 ps (own check)
     - +26.7 (flow report)
     -
     - -0.7 (no ECO)
     - 0
     - 0
     - 24,224
     - 3,551
     - 59.1%
     - 7402e73
   * - r75
     - 2026-12-27
     - wps_port
     - make signoff at bf2f5e5: the partition with its balance chains at their load (7402e73) through its ECO stage and views; SIGNOFF PASS (28); clk_core skew 83.4 ps (limit 80), insertion 345.0 ps (own check)
     - +26.5 (sign-off)
     -
     - +3.4 (FF)
     - 0
     - 0
     - 22,816
     - 3,512
     - 59.1%
     - bf2f5e5
   * - r75
     - 2026-12-27
     - wps_top
     - make signoff at bf2f5e5, the top on r75's partition views, stopped in its ECO stage; the routed base signed off by hand; skew across both levels 139.8 ps, insertion 561.0 to 574.8 ps (own check)
     - -1.7 (sign-off, compares, base)
     -
     - -260.9 (engine inputs); shift -88.0 (no ECO)
     - 0
     - 0
     - 30,383
     - 4,393
     - 64.4%
     - bf2f5e5
   * - r75 trial
     - 2026-12-27
     - wps_top
     - r74's placement with the top's 57 ICGx1 swapped for ICGx3 before the tree; tree stage and global route only; gate delays halved, the top's registers 503.8 to 547.5 ps at global route (r74: 514.1 to 550.4); not taken
     - -27.7 (global route, scan outputs)
     -
     - +10.0
     - 0
     -
     -
     -
     -
     - bf2f5e5+
   * - r75 trial 2
     - 2026-12-27
     - wps_top
     - r75's placement with a fine pass of BUFx6f chains after the top's whole-step balance (branch top-fine-balance); tree stage and global route only; the top's registers 533.3 to 575.4 ps, 29 ps after the partitions' on the median; not taken
     - -43.5 (global route, scan outputs)
     -
     - +9.4
     - 0
     -
     -
     -
     -
     - 8aa6f58
   * - r76
     - 2026-12-28
     - wps_port
     - the RTL of 690361f (read channel, 47 more pins) from synthesis; ECO stage stopped on DRT-0206 after a DRT-1231 restart, routed clean again with e4f1ebd; SIGNOFF PASS (27) at 50dc848; clk_core skew 83.6 ps (limit 80), insertion 333.7 ps (own check)
     - +18.5 (sign-off)
     -
     - +7.9 (FF)
     - 0
     - 0
     - 22,885
     - 3,515
     - 59.2%
     - 50dc848
   * - r76
     - 2026-12-28
     - wps_top
     - the top on r76's partition views: global route 25 min, no overflow; detailed route 1 h 49 min, clean; ECO stage, second round and 165 threshold swaps; sign-off timing groups on the result: setup -42.8 ps on 32 compares, 24 slew pins at SS up to 535.5 ps, func hold misses only the 1,048 engine inputs (tool:), check-hold passes (SS +11.1, FF +9.1 ps); whole sign-off not run
     - -42.8 (compares, after the swaps; -53.3 routed before the ECO)
     -
     - +10.0
     - 0
     -
     -
     -
     - 64%
     - e4f1ebd
   * - r77
     - 2026-12-28
     - wps_top
     - r76's routed top through its ECO stages again, setup and the first slew repair by threshold swaps (rounds at 51c0f27, swaps at 6b98526): 313 and 48 nets routed clean; whole sign-off SIGNOFF FAIL on crossings (entries renamed by 690361f, passing with dba28cf), slack (the two tool: rows and a setup row no longer needed) and slew (15 pins at SS up to 575.4 ps); setup met; check-hold passes (SS +13.0, FF +9.8 ps); skew across levels 145.7 ps (own check)
     - +23.3 (sign-off, every endpoint but the tool: row's scan outputs)
     -
     - +9.8 (FF, shift; func aside from the engine inputs)
     - 0
     - 0
     - 31,455
     - 4,501
     - 64.5%
     - 6b98526
   * - r78
     - 2026-12-29
     - wps_top
     - r76's routed top through its ECO stages again with the design repair on the routed wire estimate (e331370): 402 and 57 nets routed clean, no pin over its slew limit; whole sign-off SIGNOFF FAIL only on the slew row that it no longer needed (electrical PASS with it removed), slack OPEN on the two tool: rows, goals OPEN on the snapshot load; check-hold passes (SS +14.0, FF +9.9 ps)
     - +30.6 (sign-off, every endpoint but the tool: row's scan outputs)
     -
     - +9.9 (FF, shift; func aside from the engine inputs)
     - 0
     - 0
     - 31,532
     - 4,508
     - 64.5%
     - e331370
   * - r79
     - 2026-12-29
     - wps_port
     - trial (branch port-entry-array, 3758469): the CTX buffer's entries placed as a register array, one stripe of rows an entry; from synthesis through its ECO stage; clk_core skew 68.0 ps (limit 80), insertion 316.2 ps (own check); 9.8% less routed wire; SIGNOFF FAIL on IR drop alone (1.23% against 1%, at clock trunk buffers beside the left FIFO macro's corners); not merged
     - +40.5 (sign-off)
     -
     - +9.4 (FF)
     - 0
     - 0
     - 22,736
     - 3,472
     - 58.6%
     - 3758469
   * - r80
     - 2026-12-29
     - wps_port
     - trial (branch port-entry-array, a02d9ea): r79 with no placement row within the FIFO macros' grid halo; IR drop 0.55% (r79: 1.23%); clk_core skew 74.6 ps (limit 80), insertion 311.6 ps (own check); whole sign-off passes every design check (28) and fails only the record, whose figures are r76's; not merged, no top built on it
     - +10.6 (sign-off)
     -
     - +6.3 (FF)
     - 0
     - 0
     - 22,655
     - 3,462
     - 58.4%
     - a02d9ea
