r13: top on the new outline with the corrected test-input constraints
=====================================================================

The top was synthesized, floorplanned and placed again from an empty build
folder, with the SDC of r10's fix (``presetn`` at 400 ps, ``scan_en`` and
``test_mode`` given nine ``clk_core`` periods in the flow only) and the
partition's views written from its placed database. The partition's own
placement, rebuilt from the same empty folder, repeated r09 exactly (20,403
cells, +68.9 ps). Every path now meets setup at SS. The worst path is from
``u_port4`` to the scoreboard's upper-row register.

::

    Total cells:                   26456
    Design area 73328 um^2 64% utilization.
    tns max 0.00
    worst slack max 162.40
    clk_core period_min = 948.60 fmax = 1054.19
    clk_eng_0 period_min = 851.38 fmax = 1174.56

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r13
   * - placed standard cells, taps not counted
     - 26,409
     - 26,456
   * - standard-cell area
     - 3,803 um2
     - 3,809 um2
   * - SLVT cells
     -
     - 2,661 (10.1%)
   * - worst setup slack, SS, placement parasitics
     - -3,120.8 ps
     - +162.4 ps
   * - TNS
     - -216,623.7 ps
     - 0
   * - worst hold slack, ideal clocks, FF
     - -123.7 ps
     - -123.7 ps
   * - utilization after placement (cells, taps, macros and partitions)
     - 63.9%
     - 64%

The hold figure is not acted on before the clock tree. Its worst paths are
``eng*_tx_data[8]`` outputs, whose arcs in the placed partition's view start
130 ps before the ``clk_eng`` pin, because that view has ideal clocks and no
insertion delay. Views from the routed partition replace it.

The picture (``img/r13_wps_top.png``) shows placement density. The top's
logic gathers in the band under the SRAM row and spreads down the channels
between ``u_port2`` and ``u_port5``, which carry the fabric's request and
response buses to the partitions' north pins. The floorplan and scan check,
which CI runs on the partition only, was run on this placement by hand
(``make -f flow/flow.mk top-check-floorplan``) and passed: 63.7% at the
floorplan against 64% planned, 17 SRAMs in one north row in facing pairs,
eight partitions along the south edge, and 4,492 scan flops on three
``clk_core`` chains of 1,477 and one ``pclk`` chain of 61. Not checked
here: the clock tree and routing.
