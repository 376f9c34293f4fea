r65: the top's ECO with clock gates timed in shift and slow leaves split
========================================================================

r64 left three misses at the top that the ECO stage could reach: setup of
the ``prog_`` compares (-7.4 ps), one scan hop at FF (-1.2 ps) and 24 clock
pins over the 60 ps slew limit at TT. Each had a cause that r64's reports
showed.

* The shift hold miss lay behind a clock gate (``u_fabric.snapshot_access_data[24]``).
  The kit states the gates' ``CLK`` to ``GCLK`` arcs under ``ENA + !ENA * SE``,
  and with ``scan_en`` held at 1 OpenSTA passes no clock edge through them, so
  the ECO's shift pass left every register behind a gate untimed. Sign-off
  reads the sequential libraries without that condition. A probe with such
  copies gave exactly sign-off's -1.2426 ps; without them the path did not
  exist. This, not a budget offset, was the gap of r63 and r64, so the 15 ps
  offset on the scan inputs was taken out.
* The setup repair of r64 stayed on ``scan_out[14]`` (-73.8 ps) as its worst
  endpoint, which the top cannot shorten, and ended with 16 endpoints short,
  the compares among them. The scan outputs are now left out of the
  session's setup repair (sign-off still times them).
* The slow clock pins hang on leaf nets that the global router keeps on M2
  and M3, since its clock layer range applies only to nets without a
  register pin; one leaf held 63 um of M3 and 68 um of M2 for 8 loads. A
  new pass splits each such net: the pins over 43 ps move to one more tree
  buffer at their centre, and the new nets are routed and extracted before
  any repair, so that both repairs time the clock as built.

The own checks' sessions now read the same library copies (check-liberty-selftest),
and flat timing reports the engine ports' budgets counted from the partitions'
registers.

A first trial (c4e126d) split and routed the leaves in the func pass and
then extracted there. extract_parasitics drops the router's patches from
the wires in memory, and the func pass wrote its database afterwards; the
shift pass's router then read the whole block as broken::

    Completing 100% with 2329639 violations.
    Error: checkConnectivity break, net eng7_rx_data[36]
    Segmentation fault

The leaves now have a pass of their own that writes its database before
the extraction (acbacec).

``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=12 JOBS=12`` then ran at
e4efde1 in r64's build folder. Every stage up to the top's ECO was up to
date: the ECO had run at acbacec, and the commits after it change only the
own checks, the pending rows and documents, which the stage's key does not
read.

::

    eco: leaves before  SS setup  -70.3 ps  hold   -0.9 ps
    eco: worst register clock pin slew at TT over 60 ps: 134.5 ps, 25 pins over 60 ps
    eco: leaf clknet_1_0__leaf_u_fabric.gen_burst\[0\].line_clock: 6 of 8 pins moved to wps_leaf_0
    eco: leaf clknet_3_2_0_u_fabric.gen_request\[7\].data_clock: 18 of 21 pins moved to wps_leaf_4
    eco: routing pass 3 took 45 s, 0 violations
    eco: worst register clock pin slew at TT over 60 ps: 0.0 ps, 0 pins over 60 ps
    eco: func  setup   SS setup   20.2 ps  hold   12.7 ps
    eco: func: 149 cells added, 0 removed, 41 resized or moved
    eco: shift before  SS setup 5021.5 ps  hold  -71.8 ps
    eco: shift: 83 cells added, 0 removed, 26 resized or moved
    eco: routing pass 5 took 135 s, 0 violations
    eco: shift routed  FF setup 5491.4 ps  hold    3.3 ps  slew slack   40.7 ps (0 over)

    slack setup/func/SS fail -0.002922 ns (at least 0), u_port7/prog_count[0] to u_scoreboard.grant_count[17]$_SDFFE_PN0P_/D; 2 of 12693 endpoints miss
    SIGNOFF OPEN wps_top (not signed off): 26 passed; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wps_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The stage took 1,927 s for the leaves (six nets, six tree buffers, routed
from 621 to 0 violations in four passes), 100 s for the func pass and
2,615 s for the shift pass, 2,462 s of it in routing (557 nets, 4,780 to
0 violations in six passes). The engine chains took 36 tree buffers (42 in
r64), the func hold repair 147 hold buffers and the shift repair 47.

.. list-table:: The top at SS unless stated, in sign-off
   :header-rows: 1

   * - figure
     - r64
     - r65
   * - setup inside the top
     - -7.4 ps, 5 endpoints
     - -2.9 ps, 2 endpoints (``u_port7/prog_count[0]`` to ``u_scoreboard.grant_count[17]``)
   * - output setup, scan outputs of the engine clocks
     - -71.6 ps, 13
     - -71.6 ps, 13 (``tool:`` row, flat +381.0 ps)
   * - hold in func
     - engine inputs alone (-232.1 ps)
     - engine inputs alone (-232.1 ps, ``tool:`` row, flat +73.0 ps SS, +19.9 ps FF)
   * - hold in shift
     - -1.2 ps FF on 1 endpoint
     - +11.1 ps SS, +15.9 ps TT, +3.3 ps FF
   * - clock-pin slew at TT
     - 134.3 ps, 24 pins
     - 45.8 ps, none over 60 (``clocks`` passes)
   * - skew across levels (own check)
     - 154.1 ps SS, 131.3 ps FF
     - 168.6 ps SS, 137.0 ps FF
   * - ``clk_core`` to the partitions' registers (own check, 600 ps)
     - 578.5 ps
     - 577.6 ps
   * - hold buffers, SLVT (own check)
     - 2,875 cells, 5.93%; 11.12%
     - 2,888 cells, 5.96%; 11.18%
   * - placed cells, cell area, utilization
     - 31,369, 4,493.3 um2, 64.5%
     - 31,382, 4,494.5 um2, 64.5%
   * - DRC, LVS, IR drop, power at TT
     - pass, pass, 0.80%, 241.7 mW
     - pass, pass, 0.80%, 241.7 mW

The compares met +20.2 ps in the func pass's session, where the nets that
the pass changes time as ideal wires until the shift pass routes them;
routing took 23 ps of that. The shift hold figures of sign-off agree with
the ECO's own reading after routing to within 1 ps (+3.3 ps at FF in both),
now that both time the registers behind the gates.

The leaves pass moved three ``u_line.commit_count`` registers to a new
buffer, about 14 ps later, and one of them is now the late end of the skew
across levels (168.6 ps at SS against 154.1 ps in r64). The split buffers
are not balanced to their old latency, a weakness of the pass.

Own checks: scan shift, reset, context tables and targets pass. Flat
timing, which now times the registers behind clock gates in shift and
reports the engine ports' budgets counted from the partitions' registers,
reads func setup -130.4 ps at SS (``scan_in`` ports into the partitions'
synchroniser scan inputs, cut by sign-off's ``scan_en``), func hold -18.4
ps at SS and -38.7 ps at FF (partition request registers into the
fabric), shift hold -71.7 ps at SS and -100.2 ps at FF (the partitions'
own engine-to-core crossings). The engine ports meet their budgets in
func at both corners; in shift the engine inputs read -51.6 ps at SS and
-3.3 ps at FF, since the ECO's engine chains delay the partitions'
``clk_eng`` registers in shift for the engine outputs' sake. The partition's
checks and the snapshot check repeat r64's.

The lock check reads "not applicable", because the build folder's checkout
has no specification lock beside it; CI's lock check runs on every commit.
The picture (``img/r65_wps_top.png``) shows the top after the stage.

What remains at the top is in ``signoff/pending``: setup of two compares
by 2.9 ps, which a second ECO round on this result did not reach (r66),
the two ``tool:`` rows of the engine clocks' ports, and the snapshot goal.
