r04: partition with driving cells, and its first views
======================================================

The partition was placed again with the driving cell in its SDC, and the
early sign-off run with the port entries passed. Timing views were then
written from the placed database, one session a corner, so that the fast
view keeps its own clock-to-output times.

::

    PASS  sdc          23 of 23 items passed, 72 s
    SIGNOFF PARTIAL wps_port (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r04
   * - worst setup slack, SS, placement
     - +157.2 ps
     - +165.9 ps
   * - placed cells with taps
     - 21,969
     - 22,513
   * - design area, macros included
     - 3,981 um2 (69%)
     - 4,039 um2 (70%)

The views (``wps_port.lef`` with 627 pins, and Liberty for the slow,
typical and fast corners) rest on placement parasitics and ideal clocks,
so every top-level figure that uses them is an estimate.
