r46: top detailed route and final stage
=======================================

The top was routed in detail from r45's global route and finished with
the partition's GDS merged in. Detailed routing took 70 min 38 s on eight
threads (peak 19 GB) and ended with no violation after the optimization
iterations had cut 14,144 violations to 3,180, 2,074, 96 and then zero.
The first final stage stopped in the GDS merge, because the merge was not
given the partition's layout::

    [ERROR] LEF Cell 'wps_port' has no matching GDS/OAS cell. Cell will be empty.

The final stage now passes the routed partition's GDS to the merge
(``ADDITIONAL_GDS``) and keys on it, and the second final stage wrote
``6_final.gds`` (115 MB) in 5 min 40 s.

The layout was built with the SDC of ``c4a7092``, whose resets carry a
400 ps budget against the registers' mean arrival. The committed SDC
(``4e3da52``) gives them no input delay. Only the reset paths differ
between the two. A clean ``make`` therefore rebuilds the top from synthesis.

The flow's final report (flow SDC, extracted parasitics)::

    final: slow corner
    u_reset_sync_core.stage1$_DFF_P_/D  1087.48 1203.20 -115.72 (VIOLATED)
    u_fabric.request_eligible[3]$_DFF_P_/D  1788.32 1845.55 -57.23 (VIOLATED)
    u_scoreboard.grant_count[6]$_SDFFE_PN0P_/D  1790.69 1827.24 -36.56 (VIOLATED)
    final: fast corner
    u_scoreboard.row_upper[7]$_DFF_P_/SI  453.86 447.33 -6.53 (VIOLATED)
    u_snapshot.u_bank0.u_ram/wd_in[40]  592.26 588.41 -3.85 (VIOLATED)
    tns max -525.25

.. list-table::
   :header-rows: 1

   * - figure
     - r45 (global route)
     - r46 (routed, extracted)
   * - setup WNS at SS, flow SDC
     - -152.3 ps (reset), -0.8 ps otherwise
     - -115.7 ps (reset), -57.2 ps otherwise
   * - worst hold, flow SDC
     - +4.5 ps at FF
     - -6.5 ps at FF
   * - routing violations
     -
     - 0
   * - wire length
     - 832,332 um (global)
     - 764,947 um
   * - vias
     - 330,903 (global)
     - 469,842
   * - standard cells, area
     - 34,339, 4,537 um2
     - 34,339, 4,537.0 um2

The picture (``img/r46_wps_top.png``) shows the routed top as a density
map. Sign-off of this database is r47.
