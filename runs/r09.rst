r09: partition outline at 54%
=============================

r07 showed that the partition started at 65% on its old outline, because
the plan had assumed 0.13 um2 a cell and the measured figure after the scan
swap is 0.152 um2. The outline was derived again (specification, Floorplan).
The width stays at 46.224 um, since the row of eight partitions fills the
top's width, and the height grew from 128.52 to 154.44 um (572 rows), which
puts the standard cells, taps and FIFO macros at 54.0% of the core at the
floorplan. The FIFO macros stay centred, now at y = 60.48 um. The floorplan
check now reads the floorplan database beside the placed one and holds its
utilization to 54% within one point.

The netlist was synthesized again, since the SDC had changed (``prog_*``
out at 850 ps), and gave 20,667 cells as before.

::

    [INFO IFP-0102] Core area:                         6956.410 um^2
    scan: 4570 flops replaced by SDFH
    Design area 3746 um^2 54% utilization.
    pass  utilization  0.540 of the core at the floorplan, plan 0.54 +- 0.01

The worst setup path is now a ``prog_*`` output (``u_seq.row_valid`` to
``prog_row_valid``, 157 ps of register, inverter and port buffer against
the 226 ps that the 850 ps budget leaves), not a path inside the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - die
     - 46.224 x 128.52 um
     - 46.224 x 154.44 um
   * - utilization at the floorplan
     - 64.9%
     - 54.0%
   * - utilization after placement
     - 64.5%
     - 53.8%
   * - placed standard cells (taps)
     - 20,282
     - 20,403 (1,423)
   * - worst setup slack, SS, placement
     - +119.0 ps
     - +68.9 ps (``prog_row_valid``)
   * - TNS
     - 0
     - 0
   * - worst hold slack, ideal clocks
     - -10.9 ps
     - -7.7 ps

The taller partition leaves the south part (engine side) sparse, as the
picture shows (``img/r09_wps_port.png``). Not checked here: the clock tree
and routing (r12).
