r47: whole sign-off of the top, own checks and flat timing
==========================================================

The routed top of r46 was signed off whole, with the partition's GDS and
its views from r23, in both modes at SS, TT and FF. The run was then
repeated with ``--record`` and the pending rows below. Alongside it the own
checks ran on both final layouts (``make check-targets-top
check-clock-tree-top check-flat check-scan-top`` and the partition's
targets, clock-tree and scan checks on r23's database).

Twenty-four checks pass, among them DRC (no violation outside the stock
classes), LVS, routing, grid, IR drop (0.80%), crossings, equivalence with
the synthesized netlist and with the RTL, gate-level simulation, coverage
and mutants. Five fail::

    FAIL  slack    setup/func/SS -0.057231 ns, u_line.commit_count[0] to u_fabric.request_eligible[3]; 23 of 12693 endpoints
                   hold/func/SS -0.15086 ns, eng7_rx_data[8] to u_port7/eng_rx_data[8]; 1048 of 12679 endpoints
                   hold/func/FF -0.10346 ns; 1057 of 12679 endpoints
                   hold/shift/SS -0.59159 ns, u_regs.request to u_regs.u_request_sync.stage1; 46 endpoints
                   output_hold/shift/SS -0.40256 ns, u_regs.apb_prdata[15] to scan_out[3]; 496 of 1119 endpoints
    FAIL  clocks   port_skew/func/SS/clk_core 0.10828 ns (at most 0.05555) at u_line.commit_count[14]
                   slew/func/TT 136.24 ps (at most 60); 24 of 4492 pins
                   port_skew/shift/SS/scan_clk 0.55735 ns (at most 0.5); 58 of 170 port registers
    FAIL  electrical  slew/func/SS 393 pins over; worst place10826/Y 0.4401 ns (at most 0.32)
    FAIL  levels   wps_port: build/signoff/wps_port/report.json says FAIL
    ERROR record   runs/signoff.csv has no row for wps_top (before the recorded run)

The engine-input hold misses are the 1,048 inputs that run straight into
the partitions. Sign-off counts port budgets from the registers' mean clock
arrival and leaves hardened blocks out of that mean. No top register is on
``clk_eng_N``, so those inputs are timed from the clock port against the
partition's Liberty hold constraint, which sits about 150 ps after the
partition's clock pin. Flat timing of both levels, which sees the
partitions' registers, finds every ``clk_eng_N`` path met (+4.1 ps worst at
FF). The row in ``signoff/pending`` therefore starts with ``tool:``.

Flat timing finds what the Liberty views hide: hold misses of -70.7 ps at
FF and -86.4 ps at SS from the partitions' request registers into the top's
fabric and scoreboard. They follow from the clock tree. The partitions'
registers receive ``clk_core`` 505.8 to 654.4 ps after the port at SS and
the top's registers up to 905.6 ps, a spread of 399.8 ps across the levels.

Own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - check
     - wps_port
     - wps_top
   * - hold buffers (under 8% / 10%)
     - 8.28%, FAIL
     - 6,657 buffers, 10.78%, FAIL
   * - SLVT (at most 25%)
     - 3.79%
     - 8.42%
   * - utilization
     - 61.2%
     - 64.6%
   * - ``clk_eng`` insertion and skew (350, 80 ps)
     - 222.1 ps, 55.8 ps at SS
     - 256.5 ps from the top's port, 62.3 ps skew at SS
   * - ``clk_core`` skew in a partition (80 ps)
     - 103.7 ps at SS, FAIL
     - 140.7 ps at SS in place, FAIL
   * - ``clk_core`` to the partitions' registers (600 ps)
     -
     - 654.4 ps at SS, FAIL
   * - ``clk_core`` skew across levels (100 ps)
     -
     - 399.8 ps at SS, FAIL
   * - Gray-bus spread (200 ps)
     - 200.9 ps at SS, FAIL
     -
   * - scan shift
     - 4 chains, 4,570 flops
     - 36 chains, 41,052 flops
   * - flat timing
     -
     - setup -57.2 ps SS; hold -86.4 ps SS, -70.7 ps FF; shift hold -591.6 ps

Not run here: an ECO of either level, and a whole run of the partition
with its pending rows, which the top's level check needs.
