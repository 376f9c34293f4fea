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
