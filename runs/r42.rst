r42: top placement on the routed partition's views
==================================================

The top was synthesized, floorplanned and placed again on 8 threads, now
with the views that r23 wrote from the routed partition. Their
``clk_core`` pin carries the partition's built tree, 211.6 to 286.4 ps at
the slow corner. The stages took 9 min 2 s. The floorplan reported 64%
utilization, and detailed placement legalized 26,412 cells with a largest
move of 24.5 um. The report
(``top-report TOP_REPORT_STAGE=place``, 3 threads) was taken from the
placed database with ideal clocks and placement parasitics.

Every path meets setup at both corners. The worst path at SS now lies
inside the top, from the scoreboard's ``row_upper_port[1]`` register to
``grant_count[6]`` (+99.1 ps). The partitions' ``prog_count`` outputs into
the same grant counters follow at +100.9 ps (``u_port7``) and +102.2 ps
(``u_port5``). With ideal clocks, ``u_port7/prog_count[2]`` leaves the view
141.1 ps after its ``clk_core`` pin. The ``test_mode`` paths into the
``pclk`` registers under the 1,111 ps bound have +173.1 ps.

::

    Design area 73007 um^2 64% utilization.
    Total cells:                   26412
    u_scoreboard.grant_count[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1051.7  952.7   99.1 (MET)
    u_scoreboard.grant_count[39]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1052.1  951.2  100.9 (MET)
    report: slow tns 0.0
    report: slow wns 99.1
    report: slow worst hold 21.9
    u_scoreboard.row_upper[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   12.6   -9.2  -21.7 (VIOLATED)
    report: fast tns 0.0
    report: fast wns 353.3
    report: fast worst hold -21.7
    report: standard cells 26412, taps 16138, cell area 3804.9 um2, utilization 63.9%

Hold misses at FF by up to 21.7 ps on the scoreboard registers that take
the partitions' row outputs (``u_port4/prog_row_upper`` into
``u_scoreboard.row_upper[4]``). With ideal clocks the output leaves the
view 9.3 ps before the clock edge at the partition's pin, while the view's
own arc for that pin is about 213 ps at FF. The difference is of the order
of the partition's insertion delay, and its cause was not traced further.
The figure is not acted on before the tree, which r43 built. At SS every
hold path meets (+21.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r13, placed partition's views
     - r42, routed partition's views
   * - placed standard cells, taps not counted
     - 26,456
     - 26,412
   * - standard-cell area
     - 3,809 um2
     - 3,804.9 um2
   * - worst setup slack, SS
     - +162.4 ps
     - +99.1 ps
   * - TNS, SS
     - 0
     - 0
   * - worst hold slack, ideal clocks, FF
     - -123.7 ps
     - -21.7 ps
   * - utilization (cells, taps, macros and partitions)
     - 64%
     - 63.9%

The r13 column is taken from that run's record. Three nets exceed the 320
ps slew limit (worst ``_21484_/Y``, 334.3 ps). Not checked here: the
floorplan and scan check on this placement.
