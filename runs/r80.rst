r80: r79's register array with no row in the FIFO macros' grid halo
====================================================================

r80 is r79's trial again with one more change on the branch
``port-entry-array`` (a02d9ea): ``MACRO_ROWS_HALO_Y`` goes from 0.54 to
1.08 um, so that no placement row is left within the FIFO macros' 1 um
grid halo. ``make -f flow/flow.mk port-eco`` at 8 threads from the
floorplan on, in r79's build folder (synthesis kept).

Why
---

r79's partition failed sign-off on IR drop alone (1.23% against 1%) at
four BUFx12 clock trunk buffers at x 0.54 um, in the rows 0.54 um below
and above the left FIFO macro. The FIFO grid's halo of 1 um leaves those
rows without a via to the M5 straps (the supply along the row below fell
from 0.6950 V at x 5.56 um to 0.6914 V at x 0.97 um), so they are fed
along their rails from beyond the macro; r76's tree had put no buffer
there. The rows were kept with a 0.54 um halo; at 1.08 um none is left
within the grid's halo.

Result
------

The floorplan cut the same 568 rows (430,570 sites left); the array took
stripes of 13 rows again (y 1.4 to 141.8 um). Detailed route 33 min,
155,183 um; the ECO stage found no violation and kept the routed
database (SS setup +10.6 ps, FF hold +6.3 ps in its session).

``signoff run signoff/wps_port.toml -j 8 -D variant=eco --only
ir,slack,electrical,clocks,power --out build/signoff/wps_port.r80.only``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=17.494 period_ns=1.111 setup_slack_ns=0.010556 hold_slack_ns=0.006337

IR drop 0.55% on VDD and VSS, as r76. The own clock-tree check
(``make -k check-clock-tree-port CHECK_PORT_VARIANT=eco``)::

    pass  insertion  clk_core slow func, 4141 registers, 2 macro pins: 311.6 ps from the partition pin at u_buffer.g_entry[20].value[21]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    pass  skew  clk_core slow func, 4141 registers, 2 macro pins: 237.0 to 311.6 ps, skew 74.6 ps after 0.0 ps of common-path credit (74.6 ps without it, 40.0 ps at the late derate alone), limit 80
    pass  skew  clk_eng slow func, 471 registers, 2 macro pins: 243.9 to 301.4 ps, skew 48.6 ps after 8.9 ps of common-path credit (57.5 ps without it, 19.5 ps at the late derate alone), limit 80

The skew passes with less margin than r79's (68.0 ps); the earliest
register is now a free register of the queue (``u_queue.oldest_index[0]``,
237.0 ps), 11 ps earlier than r79's earliest.

Whole sign-off on the same database, ``signoff run
signoff/wps_port.toml -j 12 -D variant=eco --out
build/signoff/wps_port.r80`` (no ``--record``), 27 min::

    PASS  lock, placement, grid, macros, size, structure, design,
          electrical, parasitics, slack, corners, crossings, equiv, lvs,
          clocks, constrained, exceptions, sdc, routing, coverage, bench,
          drc, power, ir, rtl, mutants, gatesim, goals
    FAIL  record       15 of 17 items passed
            fail excepted_endpoints: 116, recorded as 118 (within 0.02)
            fail wire_length_um: 1.5518e+05, recorded as 1.719e+05 (within 3.44e+03)
    SIGNOFF FAIL wps_port (not signed off): 28 passed; failed: record

Every check of the design passes; the verdict fails on the record
alone, since ``runs/signoff.csv`` holds r76's figures, which main's
layout still has: 9.7% less wire, and 116 endpoints under exceptions
against r76's 118 (19,597 timed endpoints against 19,598). The two
endpoints that the exceptions no longer reach were not traced in this
run. Figures: 22,655 placed cells, utilization 58.4%, clock-pin slew at
TT 50.9 ps, 17.5 mW.

The change stays on its branch and is not in main's flow; main's
partition views are r76's, and no top was built on r80's views.

.. image:: img/r80_wps_port.png
   :alt: wps_port with the CTX-buffer entries as a register array and no row in the macros' grid halo, placement density after its ECO stage, r80
