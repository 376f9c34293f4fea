r22: partition detailed route
=============================

The partition was routed in detail from r21's global route and then
filled. The flow's route stage now starts from the global-route database
instead of routing globally again, so the route that was judged is the
one that is finished. The router reached zero violations after eight
iterations and 59 minutes on 8 threads, and found no antenna violation.
25,773 filler and decap cells were placed.

::

    [INFO DRT-0199]   Number of violations = 12441.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 166743 um.
    Total number of vias = 283219.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 4260 um^2 61% utilization.
    [INFO DPL-0001] Placed 25773 filler instances.

The final DRC report of the router (``5_route_drc.rpt``) and its antenna
report are empty. The report kept from the fifth iteration lists the 11
violations left at that point, all of them rechecks on one net
(``net3113``), which the last iteration cleared.

.. list-table::
   :header-rows: 1

   * - figure
     - r21, global route
     - r22, detailed route
   * - wire length
     - 218,917 um (router's estimate)
     - 166,743 um
   * - wire on M3 (share)
     -
     - 82,987 um (50%)
   * - vias
     -
     - 283,219, single cut
   * - DRC violations
     -
     - 0
   * - antenna violations
     - 0
     - 0
   * - utilization (cells, taps and macros)
     - 61.2%
     - 61.2%

The routing changed no cell, so the standard cells (25,680, 3,657.1 um2),
the hold-buffer share (8.28%) and SLVT share (3.79%) are r21's. The
project's target check, run by hand on the routed database, gives the
same figures, with the utilization at 61.2% of the core. The picture
(``img/r22_wps_port.png``) shows the routed partition over the placement
density map.

The hold-buffer share still misses its limit of under 8%. Not checked
here: timing on the routed database with extracted parasitics, and
sign-off DRC and LVS.
