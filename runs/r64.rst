r64: make signoff with the top's ECO stage
==========================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=12 JOBS=12`` ran at
657c767 in a copy of r63's build folder, where every stage up to the top's
final one was up to date (the partition is r62's, byte-identical to r59's
through routing, and the top's routed database is r62's). The top's ECO
stage ran again with three changes that r63's gaps to sign-off called for:

* setup repaired to 20 ps in the func pass (r63: repaired to 5 ps, -10.1
  ps in sign-off);
* in the shift pass, for the repair alone, the ``scan_in`` ports' shift
  budget 15 ps earlier (r63: 8.7 ps of hold at FF in the session after
  routing, -4.0 ps in sign-off on the scan inputs into the partitions);
* the buffers sized for slew are found from their own output slew, since
  ``set_max_transition`` takes no pins and r63's design-wide limit also
  counted the partitions' input pins.

The sign-off of the top was then run again on the same build with the
pending rows brought to r64, since two rows (output hold in shift and data
slew) covered nothing any more, which sign-off fails (SIGNOFF FAIL in the
first reading, the same figures otherwise).

::

    eco: func: 133 cells added, 0 removed, 29 resized or moved
    [INFO RSZ-0051] Resized 37 instances: 13 up, 0 up match, 0 down, 24 VT
    eco: shift: 92 cells added, 0 removed, 26 resized or moved
    eco: 520 nets to route, 0 of them without a global route
    eco: routing pass 0 took 587 s, 4691 violations
    eco: routing pass 1 took 1105 s, 2770 violations
    eco: routing pass 5 took 150 s, 0 violations
    eco: shift routed  SS setup 5106.8 ps  hold   13.4 ps  slew slack    6.7 ps (0 over)
    eco: shift routed  FF setup 5525.6 ps  hold    7.7 ps  slew slack   40.1 ps (0 over)

    step                     result
    build.port-final         pass
    build.port-eco           pass
    build.port-abstract      pass
    build.top-final          pass
    build.top-eco            pass
    signoff.wps_port         PASS
    signoff.wps_top          FAIL (exit 1, SIGNOFF FAIL)
    check.check-scan         pass
    check.check-reset        pass
    check.check-snapshot     FAIL (exit 2)
    check.check-ctx-tables   pass
    check.check-clock-tree   FAIL (exit 2)
    check.check-targets      pass
    check.check-flat         FAIL (exit 2)
    make signoff: FAIL, 4 of 14 steps not passed

The ECO stage took 2,648 s on 12 threads, 2,508 s of it in routing; the
engine chains took the same 42 cells as in r63, the shift hold repair 50
hold buffers, the func hold repair 131, and 26 buffers were sized up for
slew.

.. list-table:: The top at SS unless stated, in sign-off
   :header-rows: 1

   * - figure
     - r62 (routed)
     - r64 (ECO)
   * - setup inside the top
     - -70.3 ps, 22 endpoints
     - -7.4 ps, 5 endpoints (``u_port7/prog_count[0]`` to ``u_scoreboard.grant_count[17]``)
   * - output setup, scan outputs
     - -73.8 ps, 13
     - -71.6 ps, 13
   * - hold in func
     - engine inputs (``tool:`` row) and 21 more endpoints at FF
     - engine inputs alone (``tool:`` row, -232.1 ps)
   * - hold in shift
     - -71.9 ps SS, -58.9 ps FF
     - +4.6 ps SS, +1.9 ps TT, -1.2 ps FF on 1 endpoint (``scan_in[1]`` to ``u_fabric.snapshot_access_data[24]``)
   * - output hold in shift
     - -37.6 ps FF, -19.8 ps TT
     - met at every corner
   * - pins over the 320 ps slew limit
     - 12 at SS
     - none
   * - clock-pin slew at TT
     - 134.5 ps, 23 pins
     - 134.3 ps, 24 pins
   * - skew across levels (own check)
     - 149.7 ps SS, 127.7 ps FF
     - 154.1 ps SS, 131.3 ps FF
   * - ``clk_core`` to the partitions' registers (own check, 600 ps)
     - 574.2 ps
     - 578.5 ps
   * - hold buffers, SLVT (own check)
     - 2,694 cells, 5.56%; 11.15%
     - 2,875 cells, 5.93%; 11.12%
   * - placed cells, cell area, utilization
     - 31,144, 4,464.2 um2, 64.5%
     - 31,369, 4,493.3 um2, 64.5%
   * - DRC, LVS, IR drop, power at TT
     - pass, pass, 0.80%, 241.7 mW
     - pass, pass, 0.80%, 241.7 mW

Flat timing of both levels (``check-flat``): the partitions' engine-to-core
crossings in shift improve from -153.1 ps to -89.6 ps at FF (-57.6 ps at
SS), since the engine chains bring the partitions' ``clk_eng`` registers
later in shift. Func hold from the partitions' request registers into the
top's fabric stays at -38.3 ps at FF (-18.0 ps at SS). Func setup from
the ``scan_in`` ports into the partitions' synchroniser scan inputs, which
sign-off cuts with ``scan_en`` at 0, grows to -130.3 ps at SS with the
shift hold buffers on those ports; on functional paths it reads -8.7 ps
(``u_fabric.request_pending[0]`` to ``u_port0/u_request.req_data[2]``).
The partition's checks repeat r62's; the snapshot check repeats r62's
192 cycles.

The lock check reads "not applicable" in this run, because the build
folder's checkout had no specification lock beside it; CI's lock check
runs on every commit. The top's pending rows were brought to r64 and its
sign-off run again on the same databases (``signoff run
signoff/wps_top.toml -j 12 -D variant=eco -D port_variant=eco --record``),
with the same figures:

::

    SIGNOFF OPEN wps_top (not signed off): 25 passed; open: slack, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The picture (``img/r64_wps_top.png``) shows the top after the stage.

What remains at the top, with its cause, is in ``signoff/pending``:
setup of the ``prog_`` compares by 7.4 ps, the scan outputs' functional
budget, one scan hop at FF by 1.2 ps, the engine inputs (``tool:``), clock
pin slew on the gated leaves, and the snapshot goal.
