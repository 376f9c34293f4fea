r24: first whole sign-off of the partition
==========================================

The final database and GDS of r23 went through their first whole sign-off
run (``signoff run signoff/wps_port.toml -j 6``), which took 14 min 19 s.
Of the checks that applied, 23 passed and five failed: equiv, rtl,
crossings, slack and record. The run's ``report.json`` was overwritten by
r25, so the figures here are from the run's log.

Three of the failures were gaps in the sign-off configuration. The flow
swaps every flip-flop for a scan flop after synthesis and stitches the four
chains by placement, and the configuration did not declare that scan. Both
logic comparisons therefore found the four ``scan_out`` outputs and nearly
every register's next state different, and the comparison with the RTL
also found 69 of 292 macro inputs different. The crossing check found 57
clock-domain crossings without a ``[[crossing]]`` entry: the engine reset,
the port enable, the Gray pointers and counts, and the levels of the
engine-reset handshake. The record check failed because
``runs/signoff.csv`` had no row for ``wps_port`` yet.

::

    FAIL  equiv        4 of 6 items passed, 56 s
            fail outputs: 4 of 322 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            fail registers: 4570 of 4570 registers' next states differ from the synthesised netlist: ...
    FAIL  slack        32 of 36 items passed, 98 s
            fail hold/func/FF: -0.00168 ns (at least 0), u_buffer.g_entry[9].value[1]$_DFF_P_/QN to u_buffer.g_entry[1].value[2]$_DFF_P_/SI; 3 of 9291 endpoints miss, by 0.001944 ns in all
            fail hold/shift/SS: -0.056913 ns (at least 0), u_fifo_up.write_gray[0]$_SDFFE_PP0P_/QN to u_fifo_up.u_write_sync.stage1[0]$_DFF_P_/D; 27 of 9348 endpoints miss, by 0.984 ns in all
    FAIL  crossings    1 of 2 items passed, 120 s
            fail unlisted/func: 57 crossings with no [[crossing]] entry: cfg_enable (clk_core) to u_eng.u_enable_sync.stage1 (clk_eng), ...
    FAIL  rtl          3 of 6 items passed, 498 s
            fail registers: 4492 of 4513 registers' next states differ from the RTL: ...
            fail macros: 69 of 292 macro inputs differ from the RTL: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wps_port: run once with --record, and commit it
    figures: ... cell_area_um2=3657.1 ... power_mw=17.249 period_ns=1.111 setup_slack_ns=0.014181 hold_slack_ns=-0.056913 ...
    SIGNOFF FAIL wps_port (not signed off): 23 passed; failed: equiv, rtl, crossings, slack, record; ...

The configuration was given an ``[[inserted]]`` entry for the scan ports,
compared with ``scan_en`` held at 0, and five ``[[crossing]]`` entries
(the engine reset as a reset crossing, and the port enable, the Gray
pointers, the Gray progress and grant counts and the handshake levels as
synchronisers). Each entry carries its reason. These entries were
committed in 4f7269b, together with the two coverage exclusions that this
run already read from the uncommitted configuration. A check run with
``--only equiv,crossings`` on the new configuration passed both checks
(6 of 6 and 7 of 7 items). The comparisons now skip the four ``scan_out``
outputs and compare only with ``scan_en`` at 0.

The hold misses are not a configuration matter. They are the same four as
in r25, which describes them.

.. list-table::
   :header-rows: 1

   * - check
     - r24
     - check run
     - r25
   * - equiv
     - FAIL, 4 of 6
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - rtl
     - FAIL, 3 of 6
     - not run
     - PASS, 6 of 6
   * - crossings
     - FAIL, 1 of 2
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - slack
     - FAIL, 32 of 36
     - not run
     - FAIL, 32 of 36
   * - record
     - ERROR, 0 of 1
     - not run
     - N/A, 15 figures written
   * - checks passed
     - 23
     - 2 (PARTIAL)
     - 26

The crossing check reads structure only. Gray coding, pulse widths and the
data's stability are left to the bench, crossings inside
``fakeregfile_128x64`` are not seen, and the shift mode was not searched.
The run's placed-cell count and utilization are not in its log. Sign-off
gives no TNS.
