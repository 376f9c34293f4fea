r79: the partition with its CTX-buffer entries placed as a register array
========================================================================

r79 builds the partition anew, from synthesis, in a build folder of its
own, with one change to the flow (3758469, branch ``port-entry-array``):
after the placement without pins, each of the CTX buffer's 40 entries gets
a stripe of rows of its own for its 64 registers, and the full global
placement places the rest around them. RTL, constraints and every other
flow setting are r76's. ``make -f flow/flow.mk port-final`` at 8 threads,
then ``port-eco``, in a worktree of the branch with its own build folder.

Why
---

The partition's ``clk_core`` skew missed its 80 ps in each run that its
pending row lists, r26 to r76 (r76: 83.6 ps at SS after its ECO stage,
82.1 to 100.3 ps in the others), between a free register and a
CTX-buffer entry's register, which share only the partition pin. Each
entry's registers sit behind a clock gate of their own, and the placer
keeps each bit's 40 registers closer together than each entry's 64 (26 to
90 um of half-perimeter for every eighth bit on r76's routed partition),
so an entry's registers spread over the buffer's height. On r76's routed
partition each entry's 64 registers span 106.6 to 153.6 um of
half-perimeter (entry 4: 19.2 to 42.6 um by 14.8 to 143.6 um; r79's
routed partition: 15.6 to 18.3 um), and each entry's tree
(three buffer levels and a balance cell for entry 12) spreads its
registers' arrivals over 5 to 50 ps (r72's probe).

The array
---------

``port_entries.tcl`` takes the span that the placement without pins gave
the entries' registers, keeps it clear of the FIFO macros' halos, and
stacks the entries in stripes of 13 rows, in the order of their mean
height; within a stripe the bits go column by column in the order of
their mean x, so that a bit keeps one position in every stripe::

    entries: 40 entries of 64 registers in stripes of 13 rows and 5 columns, 3.02 um apart, over 21.8 to 35.4 um by 1.6 to 142.0 um

The registers are held (FIRM) through the full global placement, which
places the other cells around them, and ``port_groups.tcl`` frees them for
the detailed placement. The scan chains are stitched after the array, by
location as before. Two probe sessions on r76's placement came first: an
array made after the full global placement, followed by an incremental
global placement, left every other cell where it was, since the
incremental mode places only unplaced cells ("Identified all instances as
placed. Skipping incremental mode"); and with a full global placement
after the array, the nets that feed scan inputs, stitched for the old
positions, rose from 23,870 to 70,205 um of half-perimeter. Hence the array before the chains are
stitched.

Placement to routing, against r76's base variant (same RTL and settings):

.. list-table::
   :header-rows: 1

   * - figure
     - r76
     - r79
   * - entry clock nets, half-perimeter after placement (mean)
     - 131.4 um
     - 27.5 um
   * - half-perimeter after detailed placement, all nets
     - 118,825 um
     - 135,758 um
   * - global route wire
     - 220,113 um, no overflow
     - 194,590 um, no overflow
   * - setup at SS after the global route's repair
     - +6.4 ps
     - -12.8 ps (``scan_en`` to ``u_eng.rx_beat[127]``, path delay group)
   * - detailed route
     - 75 min, 10,984 violations after the first pass, 171,840 um, 272,371 vias
     - 32 min, 7,834 violations after the first pass, 155,085 um, 248,443 vias
   * - routed, setup at SS / hold (the flow's final report)
     - -8.4 ps / +3.9 ps
     - +13.6 ps / +3.1 ps
   * - routed, pins over their slew limit (the flow's final report)
     - 44
     - 0
   * - power (the flow's final report)
     - 40.2 mW
     - 39.0 mW

The own clock-tree check on each routed base variant (``make -k
check-clock-tree-port CHECK_PORT_VARIANT=base``, routed parasitics, SS)::

    r76  FAIL  skew  clk_core slow func, 4141 registers, 2 macro pins: 249.7 to 332.6 ps, skew 83.0 ps after 0.0 ps of common-path credit (83.0 ps without it, 46.9 ps at the late derate alone), limit 80
    r79  pass  skew  clk_core slow func, 4141 registers, 2 macro pins: 247.9 to 314.7 ps, skew 66.8 ps after 0.0 ps of common-path credit (66.8 ps without it, 30.6 ps at the late derate alone), limit 80
    r79  pass  insertion  clk_core slow func, 4141 registers, 2 macro pins: 314.7 ps from the partition pin at u_buffer.g_entry[19].value[30]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    r79  pass  skew  clk_eng slow func, 471 registers, 2 macro pins: 259.8 to 323.8 ps, skew 52.7 ps after 11.4 ps of common-path credit (64.1 ps without it, 24.4 ps at the late derate alone), limit 80

(r76's insertion on the same reading: 332.6 ps.) The latest register is
still an entry's, now 17.9 ps earlier; the earliest is a free register of
the sequencer.

The ECO stage and views
-----------------------

``make -f flow/flow.mk port-eco`` (8 threads), 1,079 s::

    eco: func    SS setup   12.6 ps  hold   31.7 ps  slew slack    2.7 ps (0 over)  cap over 0
    eco: func    FF setup  145.4 ps  hold    6.3 ps  slew slack  -20.7 ps (27 over)  cap over 0
    eco: repair  FF setup  145.4 ps  hold   10.2 ps  slew slack   65.1 ps (0 over)  cap over 0
    eco: 12 cells added, 0 removed, 0 resized or moved
    eco: routing pass 0 took 371 s, 456 violations
    eco: routing pass 2 took 97 s, 0 violations
    eco: routed  SS setup   11.7 ps  hold   31.9 ps  slew slack   50.3 ps (0 over)  cap over 0
    eco: routed  FF setup  145.6 ps  hold    9.4 ps  slew slack   63.6 ps (0 over)  cap over 0
    eco: worst clock pin slew at TT 59.2 ps, 48.4 ps at a register, 1 leaves from 57 ps

(r76's ECO: 18 cells, 3,354 s.) ``make -f flow/flow.mk
PORT_ABSTRACT_FROM=eco port-abstract`` then wrote the views from the ECO
database, one corner a session (a first start without
``PORT_ABSTRACT_FROM=eco`` wrote them from the base variant, and was run
again).

Sign-off and own checks
-----------------------

``signoff run signoff/wps_port.toml -j 8 -D variant=eco --out
build/signoff/wps_port.r79`` on the ECO database, 25 min::

    PASS  lock, placement, grid, size, structure, equiv, macros, design,
          parasitics, electrical, crossings, slack, corners, lvs, routing,
          clocks, constrained, exceptions, sdc, bench, coverage, drc,
          power, rtl, gatesim, mutants, goals
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.2331 % (at most 1), 8.63 mV at clkload2 (0.972, 59.67)
            fail drop/VSS: 1.0087 % (at most 1), 7.06 mV at clkbuf_2_1_0_clk_core_regs (0.972, 95.04)
    figures: synth_cells=20822 cell_area_um2=3472.3 wire_length_um=1.551e+05 power_mw=17.626 setup_slack_ns=0.040547 hold_slack_ns=0.009409
    SIGNOFF FAIL wps_port (not signed off): 27 passed; failed: ir

Setup +40.5 ps at SS (r76: +18.5 ps), hold +9.4 ps at FF (r76: +7.9 ps),
22,736 placed cells (r76: 22,885), utilization 58.6% (59.2%), clock-pin
slew at TT 48.4 ps (53.5 ps). The IR drop is r76's 0.55% (3.85 mV, at the
FIFO macros) more than doubled, and it lies in two places only: the
``clk_core`` trunk buffers that the clock tree put at the core's left
edge in the rows just below (y 59.67 um) and just above (y 95.04 um) the
left FIFO macro (``clkbuf_3_2__f_clk_core_regs`` and the balance load
``clkload2`` below, ``clkbuf_2_1_0_clk_core_regs`` and
``clkbuf_2_0_0_clk_core_regs`` above). Along the row below, the supply
falls from 0.6950 V at x 5.56 um to 0.6914 V at x 0.97 um, so those rows
are fed from one side. r76's tree put no buffer there; the array moved
the registers, and with them the trunk of the tree.

Own checks on the ECO database (``make -k check-clock-tree-port
check-targets-port check-scan-port CHECK_PORT_VARIANT=eco``)::

    pass  insertion  clk_core slow func, 4141 registers, 2 macro pins: 316.2 ps from the partition pin at u_buffer.g_entry[19].value[30]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    pass  skew  clk_core slow func, 4141 registers, 2 macro pins: 248.1 to 316.2 ps, skew 68.0 ps after 0.0 ps of common-path credit (68.0 ps without it, 31.9 ps at the late derate alone), limit 80
    pass  skew  clk_eng slow func, 471 registers, 2 macro pins: 260.0 to 324.7 ps, skew 53.3 ps after 11.4 ps of common-path credit (64.7 ps without it, 24.4 ps at the late derate alone), limit 80
    pass  hold_buffers  871 buffers, 87.3 of 3472.3 um2, 2.51% of standard-cell area, limit under 8%
    pass  slvt  1111 of 22736 cells, 4.89%, limit 25%
    pass  gray_spread  u_eng.u_grant_sync: 10 bits into clk_eng, spread 122.1 ps (13.3 ps at the late derate alone), limit 200
    pass  gray_delay  u_fifo_down.u_write_sync: worst 179.0 ps into clk_eng, limit 1111
    pass  scan_flops  4612 of 4612 scan flops on 4 chains

(r76's ECO database: skew 83.6 ps, insertion 333.7 ps, Gray spread
137.6 ps and delay 208.7 ps, 1,026 hold buffers.) The worst Gray-bus
figures of each bus are at SS; every bus passes.

Outcome
-------

The array closes the partition's ``clk_core`` skew (68.0 ps against 80)
and improves setup, wire, vias, hold buffers, Gray-bus spread and
routing time, but the partition fails sign-off on IR drop, at the clock
trunk buffers beside the left FIFO macro's corners. The change stays on
its branch (``port-entry-array``, 3758469) and is not in main's flow; the
partition views of main are r76's, and r79's views were not used at the
top. The next step is to keep the tree's buffers off the rows beside a
macro that the grid feeds from one side (a placement blockage, or straps
there), and run the partition again.

.. image:: img/r79_wps_port.png
   :alt: wps_port with the CTX-buffer entries as a register array, placement density after its ECO stage, r79
