r05: first placement of the top
===============================

The top was placed with the partition views of r04 on the outline of
460.08 x 230.04 um. Macro and pin placement by query put the eight
partitions along the south edge at x = 4.32 + 57.888 p and the seventeen
banks in one row at y = 185.76, with the centre gap from 215.3 to 263.7 um.
Setup was met. Hold before the tree (-98.8 ps) is the partitions' and
banks' clock pins against ideal clocks and was not acted on.

::

    Design area 63655 um^2 62% utilization.
    scan: chain 0 on clk_core, 1477 flops
    check_floorplan: 0 failures

.. list-table::
   :header-rows: 1

   * - figure
     - r05
   * - placed standard cells
     - 26,061 (4,492 scan flops)
   * - standard-cell area
     - 3,771 um2
   * - utilization, macros included
     - 62%
   * - worst setup slack, SS, placement
     - +157.4 ps
   * - worst hold slack, ideal clocks
     - -98.8 ps
   * - SLVT share
     - 10.2%

A second make started on the partition while this run was rebuilding it,
and both failed (``mv: cannot stat 2_1_floorplan.tmp.log``). Only one make
may drive a level at a time.
