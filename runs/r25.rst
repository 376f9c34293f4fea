r25: whole sign-off of the partition, recorded
==============================================

The same final database and GDS were signed off again with the
configuration of r24's fix and ``--record``, which took 21 min 10 s. Every
check that applies passes except slack, which fails on hold alone, and the
record check wrote 15 figures to ``runs/signoff.csv``. The figures below
are from the run's ``report.json``.

In the functional mode hold misses at FF by 1.7 ps on 3 of 9,291
endpoints, scan-in hops inside the CTX buffer. The worst runs from
``u_buffer.g_entry[9].value[1]`` to the ``SI`` pin of
``u_buffer.g_entry[1].value[2]``, the endpoint that r23's final report
shows at -1.68 ps. In the shift mode hold misses at every corner, on 27 to
34 endpoints, each a Gray pointer or count bit into the first stage of its
synchroniser (``u_fifo_up.write_gray[0]`` to
``u_fifo_up.u_write_sync.stage1[0]`` the worst). In shift mode both
partition clocks are ``scan_clk``, so these crossings get a hold check. The
flow times only the functional mode, where the two clocks are unrelated,
and never repaired them. Both misses are listed in ``signoff/pending``.

::

    FAIL  slack        32 of 36 items passed, 379 s
            fail hold/func/FF: -0.00168 ns (at least 0), u_buffer.g_entry[9].value[1]$_DFF_P_/QN to u_buffer.g_entry[1].value[2]$_DFF_P_/SI; 3 of 9291 endpoints miss, by 0.001944 ns in all
            fail hold/shift/SS: -0.056913 ns (at least 0), u_fifo_up.write_gray[0]$_SDFFE_PP0P_/QN to u_fifo_up.u_write_sync.stage1[0]$_DFF_P_/D; 27 of 9348 endpoints miss, by 0.984 ns in all
            fail hold/shift/TT: -0.044143 ns (at least 0), u_fifo_up.write_gray[0]$_SDFFE_PP0P_/QN to u_fifo_up.u_write_sync.stage1[0]$_DFF_P_/D; 27 of 9348 endpoints miss, by 0.8063 ns in all
            fail hold/shift/FF: -0.039305 ns (at least 0), u_fifo_up.write_gray[0]$_SDFFE_PP0P_/QN to u_fifo_up.u_write_sync.stage1[0]$_DFF_P_/D; 34 of 9348 endpoints miss, by 0.7995 ns in all
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wps_port (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Worst slack by mode and corner, in picoseconds, setup including the output
paths:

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
     - +14.2
     - +120.9
     - +148.7
     - +18.2
     - +6.4
     - -1.7
   * - shift
     - +5,375.3
     - +5,554.7
     - +5,638.4
     - -56.9
     - -44.1
     - -39.3

The worst functional setup path at SS is the clock-gate enable of r23,
from ``u_seq.state[3]`` to ``u_buffer.g_entry[8].u_gate.u_icg/ENA``.

.. list-table::
   :header-rows: 1

   * - figure
     - r23, flow's final report
     - r25, sign-off
   * - worst setup slack, SS
     - +14.2 ps
     - +14.2 ps (func)
   * - worst hold slack, FF
     - -2.2 ps (``scan_en`` free)
     - -1.7 ps (func), -39.3 ps (shift)
   * - power
     - 27.3 mW, slow corner
     - 17.25 mW, TT, workload run
   * - worst IR drop
     - 0.74% (VDD)
     - 0.55% (VDD, 3.85 mV), 0.55% (VSS, 3.83 mV)
   * - ``clk_core`` arrival, SS
     - 227.9 to 331.5 ps
     - 266.2 ps mean
   * - standard cells, area
     - 25,680, 3,657.1 um2
     - 25,680, 3,657.1 um2
   * - utilization
     - 61%
     - 61.2%

Other figures of the run are as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power by group
     - 12.10 mW internal, 0.86 mW switching, 0.29 mW leakage, 13.95 mW in
       macros, 1.68 mW in the clock network
   * - workload
     - 20,761.7 ns, 358.1 nJ
   * - ``clk_eng`` mean arrival, SS, TT, FF
     - 189.9, 138.4, 110.5 ps
   * - ``clk_core`` mean arrival, TT, FF
     - 195.8, 156.7 ps
   * - clock skew
     - 130.0 ps
   * - port-register skew, func, SS
     - 17.5 ps ``clk_core``, 10.0 ps ``clk_eng`` (at most 55.6 ps)
   * - port-register skew, shift, SS
     - 78.4 ps (at most 500 ps)
   * - worst clock-pin slew, TT
     - 50.9 ps (at most 60 ps)
   * - DRC
     - 0 violations, 258 rules on 36 of the die's 80 windows
   * - cells
     - 20,665 after synthesis, 18,855 logic cells, 4,570 registers, 25,680
       placed
   * - wire
     - 166,744 um, 283,219 vias, 0 router violations
   * - crossings
     - 57, all listed
   * - coverage, mutants
     - 100% of lines and branches, 90% of mutants killed

Not judged or estimated: 15,997 DRC markers in 14 rules that stock blocks
break too, glitch power (the activity comes from a run without cell
delays), the power and drop of ``fakeregfile_128x64``, whose views are
typical only, and LVS, which traced metal and vias to the cells' pins
without a device deck. Crossings in the shift mode were not searched. Five
mutants survive, the same as in r24. Sign-off gives no TNS.
