r63: the top's ECO stage in two passes, on r62
==============================================

The top's ECO stage was rewritten after r61 and ran on the routed top of
the release run r62, in a copy of that run's build folder, on 12 threads
(``make -f flow/flow.mk PORT_ABSTRACT_FROM=eco top-eco``, commit 38b0976;
the partition's stages and the top's up to its final stage were found up
to date). ``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=12 JOBS=12``
then judged it at f3d0bf8, which makes the ECO's database the top's
default for sign-off.

Cause
-----

r61 repaired in one session that kept the flow's constraints, so its hold
repair could not see sign-off's shift mode, and it split slow clock leaves,
whose rerouted clock nets then kept 571 routing violations. A session that
reads both of sign-off's modes stops in this OpenROAD: with the func and
shift SDCs read into two modes, the arrival search fails in
``enqueueRefPinInputDelays`` (ORD-2018, then an abort) as soon as both
modes hold port budgets with a reference pin, in either reading order, and
also when each mode has one scene and the reference pins are replaced by
numbers in one of them.

Fix
---

The stage now runs twice. The func pass reads the flow's constraints,
repairs slew, setup and hold, legalises, removes the wires of the nets it
changed and writes the database without routing. The shift pass reads that
database with sign-off's shift SDC alone, lengthens each engine mux's
``scan_clk`` chain by a tree buffer at a time while the engine outputs miss
hold and the engine inputs keep 10 ps, repairs shift hold, and steps up the
drive of placement buffers whose own output slew on the extracted wires is
over 304 ps. A plain ``global_route`` then routes only the nets without a
wire (it kept the routed nets' guides and routed five unwired nets in 5 s
in a trial), and the detailed route is stepped pass by pass as in the
partition's ECO. Slow clock leaves are reported and left alone.

::

    eco: func  before  SS setup  -73.8 ps  hold   -0.9 ps  slew slack  -37.2 ps (12 over)
    eco: func  before  FF setup  239.5 ps  hold  -12.5 ps  slew slack   40.8 ps (0 over)
    eco: func  repair  FF setup  239.5 ps  hold   10.0 ps
    eco: func: 133 cells added, 0 removed, 16 resized or moved
    eco: shift before  SS setup 5015.2 ps  hold  -65.9 ps
    eco: shift before  FF setup 5466.2 ps  hold  -51.1 ps
    eco: engine 1 scan_clk chain +7 cells, output hold -52.0 to 10.0 ps, input hold 122.8 to 32.1 ps (worst of SS, TT, FF)
    eco: shift: 85 cells added, 0 removed, 27 resized or moved
    eco: 480 nets to route, 0 of them without a global route
    eco: routing pass 0 took 566 s, 4128 violations
    eco: routing pass 1 took 948 s, 2327 violations
    eco: routing pass 5 took 45 s, 0 violations
    eco: shift routed  SS setup 5108.3 ps  hold   10.2 ps
    eco: shift routed  FF setup 5529.0 ps  hold    8.7 ps

The chains took 42 cells (4 to 7 an engine), the shift hold repair 43 hold
buffers, the func hold repair 131; 27 buffers were sized up for slew. The
stage took 2,250 s, 2,116 s of it in routing.

The shift pass's slew step set a 304 ps limit on the whole design, which
also applies to the partitions' input pins, which have no limit of their
own. Its log lines after that step (``slew slack -1198.9 ps (359 over)``)
count those pins and are not misses: sign-off judges them by Liberty's
limits and found none. The top's long descriptor nets into the partitions
reach 1.5 ns of transition at those pins at SS (``u_port0/desc_data[44]``,
1,518.9 ps), which no limit covers; this weakness is listed in the open
items. The next version of the step sizes from the buffers' own output
slew.

Result
------

.. list-table:: The top at SS unless stated, sign-off of r62 and of r63
   :header-rows: 1

   * - figure
     - r62 (routed)
     - r63 (ECO)
   * - setup inside the top
     - -70.3 ps, 22 endpoints
     - -10.1 ps, 4 endpoints (``u_port7/prog_count[4]`` to ``u_scoreboard.grant_count[6]``)
   * - output setup, scan outputs
     - -73.8 ps, 13
     - -73.6 ps, 13
   * - hold in func besides the engine inputs
     - -12.5 ps at FF (flow), 21 endpoints
     - met
   * - hold in shift
     - -71.9 ps SS, -58.9 ps FF
     - +3.4 ps SS, +1.5 ps TT, -4.0 ps FF on 4 endpoints (``scan_in[13]`` to ``u_port2/scan_in[1]``)
   * - output hold in shift
     - -37.6 ps FF, -19.8 ps TT
     - met at every corner
   * - pins over the 320 ps slew limit
     - 12 at SS
     - none
   * - clock-pin slew at TT
     - 134.5 ps, 23 pins
     - 135.0 ps, 23 pins
   * - skew across levels (own check)
     - 149.7 ps SS, 127.7 ps FF
     - 150.5 ps SS, 128.0 ps FF
   * - hold buffers, SLVT (own check)
     - 5.56%, 11.15%
     - 2,868 cells, 5.92%; 11.11%
   * - placed cells, cell area
     - 31,144, 4,464.2 um2
     - 31,362, 4,492.4 um2

Sign-off of the top gave SIGNOFF FAIL with 24 checks passed: the pending
rows for output hold in shift and for slew matched nothing any more, and
sign-off asks for such rows to be removed, and the shift hold at FF and
the internal setup missed with no row that covers them. The partition gave
SIGNOFF PASS (27 checks). The lock check was not applicable in this build
folder, which has no specification lock beside it. Flat timing moved to
-87.5 ps of shift hold at FF on the partitions' engine-to-core crossings
(-153.1 in r62), and to -39.2 ps of func hold at FF; the own checks
otherwise repeat r62's.

The picture (``img/r63_wps_top.png``) shows the top after the stage.

The gaps between this session and sign-off set the next run's margins: the
scan inputs into the partitions read 8.7 ps of shift hold at FF here
after routing and -4.0 ps in sign-off, and the ``prog_`` compares were
repaired to 5 ps and read -10.1 ps in sign-off.
