r07: partition at QUEUE_DEPTH 4
===============================

With ``QUEUE_DEPTH`` 4 the partition synthesized to 20,667 cells, close to
the estimate. It was placed on the old outline, and the CI flow, the
floorplan check's self-test and the early sign-off all passed.

::

    Design area 3752 um^2 65% utilization.
    ci_checks: 0 failures
    check_floorplan: 0 failures
    SIGNOFF PARTIAL wps_port (not signed off): 5 passed

The old outline had been sized at 0.13 um2 a cell before the scan swap.
The measured figure is 0.152 um2, so the partition started at 65% where the
requirements fix 54%. The floorplan check passed only because its bound
was a range of 45% to 75%. This decided r09: the outline is derived again
from the measured areas, and the check holds the utilization at the
floorplan to 54%.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (depth 8)
     - r07 (depth 4)
   * - cells after synthesis
     - 22,573
     - 20,667
   * - utilization at the floorplan
     - 70%
     - 64.9%
   * - worst setup slack, SS, placement
     - +165.9 ps
     - +119.0 ps
   * - worst hold slack, ideal clocks
     - 
     - -10.9 ps
