r10: top on the new outline, test inputs failing
================================================

The top was synthesized, floorplanned and placed on its new outline of
460.08 x 255.96 um with the partition views of r09 (from placement). The
floorplan check passed, 63.7% at the floorplan against the plan's 64%, and
every functional path met setup. The worst slack was nevertheless
-3,120.8 ps, with 508 failing endpoints, every one of them on a path from
``presetn``, ``scan_en`` or ``test_mode``.

::

    Startpoint: presetn (input port clocked by pclk)
    Endpoint: u_regs.held_write$_DFFE_PP_
                         4000.0 4000.0 ^ input external delay
                         1111.0 1111.0   max_delay
                                -3120.8   slack (VIOLATED)
    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_fabric.gen_burst[3].hold_need[7]$_DFF_P_
                                 -257.4   slack (VIOLATED)
    failing registers 0
    failing inputs 0
    failing test 508

Two causes, both in the constraints. ``presetn`` had the APB signals' input
delay of 4000 ps, and a bound from an input port counts that delay, so no
path could meet its bound of 1111 ps. Sign-off would have failed it too,
at its first stage. It now has 400 ps, as ``rst_core_n`` has. In the flow,
``scan_en`` and ``test_mode`` are free and were timed at 400 ps against
``clk_core``, while their trees span the die (``scan_en`` reached the last
scan flops after 860 ps of buffers). They change only in test, against the
10 ns of ``scan_clk``, so the flow now gives their paths nine periods for
setup. Sign-off still holds them by case analysis, so the change touches
only the flow.

The flow's keys missed the top's SDC: it enters the database with
``do-1_synth``, in the floorplan stage, but keyed only synthesis. A changed
SDC therefore left the placement as it was. The SDC now keys the top's
floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (old outline)
     - r10
   * - die
     - 460.08 x 230.04 um
     - 460.08 x 255.96 um
   * - width over height
     - 2.0
     - 1.80
   * - placed standard cells (taps)
     - 26,061
     - 26,409 (16,138)
   * - standard-cell area
     - 3,771 um2
     - 3,803 um2
   * - utilization at the floorplan, after placement
     - , 62%
     - 63.7%, 63.9%
   * - worst setup slack, functional paths
     - +157.4 ps
     - +116.1 ps (``u_fabric.request_pending[7]`` to ``u_port7``)
   * - worst setup slack, all paths
     -
     - -3,120.8 ps, TNS -216,623.7 ps
   * - worst hold slack, ideal clocks
     - -98.8 ps
     - -123.7 ps

The r05 figures came from an SDC that did not yet time ``scan_en`` and
``test_mode`` (r06 added that), which is why it showed no failure there.
