r01: first placement of the partition
=====================================

The first full-size netlist of ``wps_port`` (``QUEUE_DEPTH`` 8) was taken
through synthesis, floorplan and placement on the outline of 46.224 x
128.52 um that the plan had sized at 0.13 um2 a cell.

Synthesis gave 22,573 cells, well over the 20,000 that the requirements
estimate, and 4,974 registers, of which the CTX buffer held 2,643 and the
descriptor queue 690. The scan swap then raised the floorplan's
utilization from 63% to 69.6%, because every register became an SDFH. The
placed design met setup with room to spare, so the size, not the timing,
was the problem. The run decided two things: ``QUEUE_DEPTH`` went to 4,
the value within 4 to 16 that comes nearest 20,000 cells, and the outline
was to be derived again from measured cell areas.

::

    [INFO IFP-0104] Effective utilization:                0.626
    scan: 4974 flops replaced by SDFH
    Design area 3988 um^2 69% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r01
   * - cells after synthesis
     - 20,000
     - 22,573
   * - area a cell
     - 0.13 um2
     - 0.15 um2 after the scan swap
   * - utilization at the floorplan
     - 54%
     - 69% (63% before the scan swap)
   * - worst setup slack, SS, placement parasitics
     -
     - +157.2 ps
   * - worst hold slack, ideal clocks
     -
     - -9.6 ps

Not checked: hold after a clock tree, routing, and the constraints against
the limits, which r02 took up.
