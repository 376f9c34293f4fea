r77: the top's ECO stages again on r76's routed top, setup and slew by threshold swaps
=====================================================================================

r77 takes r76's routed top (RTL of 690361f, partition views of r76's
partition ECO) and runs its ECO stages again with the scripts of 51c0f27,
in the same build folder, so that the stages up to the final database are
r76's: ``make -f flow/flow.mk PORT_ABSTRACT_FROM=eco top-vt`` at 12
threads. No RTL, constraint or partition file changed.

Why the ECO lost setup in r76
-----------------------------

r76's ECO func pass repaired the compares from -53.3 ps to +30.8 ps in its
session (60 resizes, 73 threshold swaps, 9 pin swaps, one clone, no
buffer), and the routed result read -116.3 ps. Probe sessions on r76's
databases (outside the flow, 2 to 4 threads):

* A resize keeps the extracted parasitics of the cell's nets in the
  session: on the routed base, ``replace_cell _31147_ INVx3_ASAP7_75t_R``
  left ``prog_count[37]`` at 23.5 fF of wire (24.2 fF before, the pin
  moved) and ``_10184_`` at 14.5 fF; an ``odb`` master swap of
  ``place10309`` left ``net10304`` at 26.3 fF. So the session's +30.8 ps
  was not read on ideal wires.
* The nets that the ECO routed again came back longer, on lower layers.
  Extracted wire capacitance, routed base and after r76's ECO:
  ``net12078`` 13.9 and 21.9 fF, ``net12077`` 9.4 and 20.4 fF,
  ``_10184_`` 14.5 and 24.4 fF, ``prog_count[37]`` 24.2 and 28.9 fF.
  Wire, half-perimeter and global-route guides (um):

  .. list-table::
     :header-rows: 1

     * - net
       - half-perimeter
       - base: guides / wire
       - after the ECO: guides / wire
     * - ``net12077``
       - 42.4
       - 53 / 45.6 (M2, M4)
       - 123 / 102.4 (M2 to M5)
     * - ``_10184_``
       - 53.0
       - 94 / 60.0 (47 um on M6)
       - 145 / 121.8 (M2 to M6, 16 um on M6)
     * - ``_11247_``
       - 63.0
       - 152 / 105.1 (96 um on M6, M7)
       - 171 / 127.6 (M2 to M6)
     * - ``prog_count[17]``
       - 102.7
       - 136 / 110.0 (94 um on M6, M7)
       - 159 / 150.2 (M4, M5)

  The cells did not move (same half-perimeter); the ECO's global route,
  on a top whose other nets keep their wires, sends the nets that it
  routes round the used tracks. A global route of r76's 312 func-pass nets
  alone gave 16,458 um of guides for 9,628 um of half-perimeter with the
  platform's 25% layer adjustment, and 14,928 um without it.
* Threshold swaps alone (the threshold-swap stage's script run on the
  routed base, no net routed): -53.3 ps to +5.7 ps on the compares after
  130 swaps in three rounds, hold at the top's registers unchanged.

51c0f27 therefore repairs setup and, first, slew by threshold swaps (a
cell to its SLVT twin, same outline and pin shapes) in the ECO's func pass
and in the threshold-swap stage, and keeps the resizer for the slew that
the swaps leave and for hold.

The ECO stage
-------------

Leaves pass: no register clock pin over 60 ps at TT, 85 s. Func pass, 275 s::

    eco: func  before  SS setup  -53.3 ps  hold   15.4 ps  slew slack  -26.5 ps (63 over)  cap over 0
    eco: slew round 0, 146 pins over at SS, TT and FF, 7 drivers, 7 swaps
    eco: func  swaps   SS setup  -53.3 ps  hold   15.4 ps  slew slack  -15.2 ps (22 over)  cap over 0
    eco: func  design  SS setup  -53.3 ps  hold   15.4 ps  slew slack   -8.9 ps (2 over)  cap over 0
    eco: setup round 0, 104 swaps, SS setup -10.3 ps
    eco: setup round 8, 2 swaps, SS setup 30.6 ps
    eco: func  repair  FF setup  312.6 ps  hold   10.0 ps  slew slack   13.7 ps (0 over)  cap over 0
    eco: func: 98 cells added, 0 removed, 0 resized or moved, 292 swapped in place
    eco: func pass took 275 s, 194 nets left to route, 292 threshold swaps

Shift pass: one 3-cell scan_clk chain (engine 1), shift hold from -109.7 ps
(``rst_core_n``) to +15.4 ps at SS, 17 slow buffers swapped to their twins
and 5 stepped up::

    eco: shift: 63 cells added, 0 removed, 5 resized or moved, 19 swapped in place
    eco: 313 nets to route, 0 of them without a global route
    eco: routing pass 0 took 636 s, 1682 violations
    eco: routing pass 5 took 24 s, 0 violations
    eco: routing took 1891 s
    eco: shift routed  SS setup 4925.4 ps  hold   13.4 ps  slew slack -173.8 ps (12 over)  cap over 0
    eco: shift routed  FF setup 5467.5 ps  hold   -7.3 ps  slew slack -157.7 ps (9 over)  cap over 0

(r76's round: 450 nets, 3,748 s, 4,879 violations after the first pass.)
A probe session on this result with the final stage's SDC (not sign-off's)
read the compares at +31.1 ps (``grant_count[19]``), and two other
endpoints short: ``u_dispatch.word0[10]`` -31.6 ps, from ``parser_data``
through its input hold buffers, and ``u_port1/scan_in[0]`` -22.2 ps.

Second round (``eco2``), func pass 118 s, shift pass and route 2,307 s::

    eco: func  before  SS setup  -35.4 ps  hold   13.4 ps  slew slack -173.8 ps (12 over)  cap over 0
    eco: slew round 0, 30 pins over at SS, TT and FF, 5 drivers, 1 swaps
    eco: func  design  SS setup  -35.4 ps  hold   13.4 ps  slew slack   -4.1 ps (2 over)  cap over 0
    eco: setup round 0, 26 swaps, SS setup 31.1 ps
    eco: func  setup   SS setup  -26.0 ps  hold   13.4 ps  slew slack   -4.1 ps (2 over)  cap over 0
    eco: func: 16 cells added, 0 removed, 0 resized or moved, 27 swapped in place
    eco: shift: 4 cells added, 0 removed, 5 resized or moved, 2 swapped in place
    eco: 48 nets to route, 0 of them without a global route
    eco: routing took 2134 s
    eco: shift routed  SS setup 4925.4 ps  hold   13.0 ps  slew slack -283.2 ps (17 over)  cap over 0
    eco: shift routed  FF setup 5470.4 ps  hold    9.8 ps  slew slack -196.9 ps (14 over)  cap over 0

The swaps' setup reading left out every partition pin, so it read +31.1 ps
while ``u_port1/scan_in[0]`` missed by 26.0 ps (the session's worst).
6b98526 judges setup at every endpoint but the engine clocks' scan outputs
(the ``output_setup`` tool row), and hold at every endpoint but the top's
ports and the partitions' ``eng_`` pins (the engine inputs' hold tool row).

The threshold-swap stage
------------------------

Run at 6b98526 on the second round's result. Since 6b98526 changes a file
that the ECO stage's key reads, ``make`` would have run both ECO rounds
again; the stage was run with those rounds' done files held as they were
(``make -f flow/flow.mk PORT_ABSTRACT_FROM=eco -o .../wps_top/done/eco -o
.../wps_top/done/eco2 -o .../wps_top/done/final -o
.../wps_port/done/abstract -o .../wps_port/done/eco top-vt``), and a build
of 6b98526 or later runs the ECO rounds again before it. A first start of
that command with relative paths for ``-o`` began the ECO stage again and
was stopped within a minute; it had deleted the first round's final files
(its second round's, which the swaps read, were untouched)::

    vt: before  SS setup -26.2 ps, hold floors SS 0.0 TT 0.0 FF 0.0
    vt: slew round 0, 45 pins over at SS, TT and FF, 6 drivers, 3 swaps
    vt: setup round 0, 3 swaps, SS setup 21.1 ps
    vt: after   FF register hold 9.8 ps
    vt: after   SS 15 pins over their slew limit
    vt: shift hold at SS 13.0 ps
    vt: shift hold at FF 9.8 ps

The slew that is left
---------------------

A probe session on the second round's result (final stage's SDC, SS) lists
the nets of the pins over 320 ps:

.. list-table::
   :header-rows: 1

   * - net, driver
     - loads
     - routed wire
     - half-perimeter
   * - ``net16423``, ``wire16428`` BUFx2
     - 4
     - 45.9 fF
     - 149.1 um
   * - ``net16422``, ``wire16427`` BUFx4f
     - 4
     - 52.4 fF
     - 146.3 um
   * - ``net16421``, ``wire16426`` BUFx3
     - 3
     - 38.0 fF
     - 114.4 um
   * - ``net16265``, ``wire16270`` BUFx4 (SL)
     - 4
     - 38.5 fF
     - 111.2 um
   * - ``net12399``, ``place12404`` BUFx6f (SL)
     - 4
     - 48.9 fF
     - 148.6 um
   * - ``net12856``, ``place12861`` BUFx4 (SL)
     - 1
     - 45.1 fF
     - 125.1 um

The first three buffers are the second round's design repair's, and
``wire16270`` the first round's: they and their nets are new, so the
session that added them timed those nets as ideal wires and sized the
buffers for none (the second round then swapped ``wire16270`` and stepped
it up once on its routed wire). The other two are long nets of buffers
that a round stepped up and routed again. The design repair on the
routed top needs the wire of what it adds, or should step up the existing
drivers alone, whose nets keep their extracted wire in the session (as
the probe above showed); neither is in this run.

.. image:: img/r77_wps_top.png
   :alt: wps_top after its ECO stages and threshold swaps, placement density, r77
