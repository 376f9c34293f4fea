r23: partition final stage and views from the routed database
==============================================================

The routed partition of r22 was taken through the final stage
(``make -f flow/flow.mk port-final``), which extracts the parasitics,
writes the GDS with the empty ``fakeregfile_128x64`` and reports timing at
the slow and the fast corner on the extracted SPEF. The views were then
written from the final database (``port-abstract PORT_ABSTRACT_FROM=final``),
one session for each corner. Every top run from r42 on reads these views.

Every clock group meets setup at SS. The worst path ends at a clock-gate
enable in the port buffer (``u_buffer.g_entry[8].u_gate.u_icg/ENA``,
+14.2 ps), and the ``scan_en`` paths under the 1,111 ps bound, which set
r21's worst slack, now have +43.0 ps. Hold misses at FF by 2.2 ps on the
``SE`` pin of ``u_queue.entry[320]``, a path that is timed only because the
flow leaves ``scan_en`` free, and by 1.7 ps on the scan-in hop into
``u_buffer.g_entry[1].value[2]``. The second endpoint is a functional-mode
path, and sign-off reports it with the same slack in r24 and r25.

::

    u_eng.pack_low[45]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1052.10 1009.09   43.01 (MET)
    u_buffer.g_entry[8].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1119.38 1105.20   14.18 (MET)
    u_eng.u_rx_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1082.35  779.29  303.06 (MET)
    final: fast corner
    u_queue.entry[320]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  186.35  184.16   -2.19 (VIOLATED)
    u_buffer.g_entry[1].value[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  192.06  190.38   -1.68 (VIOLATED)
    u_buffer.g_entry[7].value[56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  195.51  195.34   -0.17 (VIOLATED)
    tns max 0.00
    Design area 4260 um^2 61% utilization.
    Worstcase IR drop: 4.68e-03 V

The cell-type report lists 52,878 instances, of which 25,773 are fill
cells, 1,423 taps and two macros. That leaves 25,680 standard cells of
3,657.1 um2, as in r21. The flow's own drop analysis at the slow corner
estimates 27.3 mW and a worst drop of 4.68 mV on VDD (0.74%) and 3.99 mV
on VSS (0.63%). Sign-off's power and drop figures are in r25.

.. list-table::
   :header-rows: 1

   * - figure
     - r21, global route
     - r23, final, extracted
   * - worst setup slack, SS
     - -23.0 ps (``scan_en``)
     - +14.2 ps (``clk_core``)
   * - ``scan_en`` paths under the 1,111 ps bound, SS
     - -23.0 ps
     - +43.0 ps
   * - worst ``clk_core`` setup slack, SS
     - +7.1 ps
     - +14.2 ps
   * - worst ``clk_eng`` setup slack, SS
     - 289 ps to spare
     - +303.1 ps
   * - worst hold slack, FF
     - +4.1 ps
     - -2.2 ps
   * - ``clk_core`` latency and skew, SS
     - 250.0 to 384.1 ps, 134.1 ps
     - 227.9 to 331.5 ps, 103.7 ps
   * - ``clk_eng`` latency and skew, SS
     - 192.8 to 245.9 ps, 53.1 ps
     - 166.3 to 216.9 ps, 50.6 ps
   * - ``clk_core`` latency and skew, FF
     -
     - 132.4 to 202.7 ps, 70.3 ps
   * - ``clk_eng`` latency and skew, FF
     -
     - 97.9 to 133.3 ps, 35.4 ps

The r21 column is taken from that run's record. The final report also gives
a hold skew of -111.6 ps for ``clk_core`` and -79.5 ps for ``clk_eng`` at
SS, with 10 ps of uncertainty and the reconvergence credit counted in.

The views carry the built tree's insertion delay on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Values are rise
and fall, in picoseconds.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``clk_eng`` min
     - ``clk_eng`` max
   * - slow
     - 211.6 / 230.3
     - 286.4 / 310.4
     - 150.8 / 169.6
     - 181.1 / 198.2
   * - typical
     - 159.4 / 167.4
     - 220.4 / 233.5
     - 115.8 / 122.8
     - 140.1 / 148.3
   * - fast
     - 129.4 / 132.9
     - 182.8 / 191.0
     - 93.6 / 95.7
     - 117.3 / 121.2

The views' maxima lie below the final report's latency at the same corner
(286.4 ps against 331.5 ps for ``clk_core`` at SS). The abstract is written
in a session of its own for each corner, and the difference was not traced.
The same views give ``eng_rx_data`` a hold constraint of 62.8 to 97.8 ps
against ``clk_eng`` at the slow corner and 47.4 to 70.0 ps at the fast one.
These constraints set the engine-input hold repair of r43.

The hold misses at FF were not repaired in this run. Not checked here: the
views against the final database's own timing, and the LEF against the GDS.
