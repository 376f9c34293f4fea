r27: whole sign-off of the rebuilt partition, recorded
======================================================

``signoff run signoff/wps_port.toml -j 6 --record`` on r26's final
database and GDS took 13 min 50 s and gave SIGNOFF OPEN: 25 checks pass,
and slack and clocks fail only on pending rows. A first run before the
pending list was brought up to date (FAIL, 25 passing) found the same
misses and showed that nothing failed any longer under the two hold rows
of r25, which were removed.

::

    OPEN  slack        35 of 36 items passed, 70 s
            fail setup/func/SS: -0.0002 ns (at least 0), u_seq.state[3]$_SDFFE_PP0P_/QN to u_buffer.g_entry[8].u_gate.u_icg/ENA; 1 of 9350 endpoints miss
    OPEN  clocks       11 of 13 items passed, 451 s
            fail slew/func/TT: 64.751 ps (at most 60), u_buffer.g_entry[8].value[35]$_DFF_P_/CLK; 15 of 4570 pins over
    SIGNOFF OPEN wps_port (not signed off): 25 passed; open: slack, clocks

Every hold check now passes in both modes, the shift-mode crossings
included; the least hold slack of the run is +3.6 ps, an output in shift
mode at FF. Worst slack of the register paths in picoseconds:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -0.2
     - +258.4
     - +351.3
     - +27.0
     - +15.5
     - +7.1
   * - shift
     - +5,361.6
     - +5,555.5
     - +5,645.4
     - +27.0
     - +15.5
     - +7.1

The setup miss is one clock-gate enable, 0.2 ps short. The clock slew
miss is one leaf of the CTX buffer's gated clock, with 15 flops at up to
64.8 ps against the 60 ps limit at TT. Both are for an ECO on the routed
partition (``make -f flow/flow.mk port-eco``). It was not run in this
pass, because new views would move the top, which was built on r26's.
Power is 17.2 mW at TT in the workload run, the same as r25.
