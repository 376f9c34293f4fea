r68: both levels on the partition that reads first, and a second ECO round
===========================================================================

r68 is the first layout of the RTL change `d468641`, in which the
partition's request register takes a store read ahead of the port's own
queued upstream writes (`check-snapshot`, 192 cycles in ``engines``). Both
levels were built again on branch ``next`` (494b021, the change merged
with the partition views whose input check arcs carry the partition's
derates, 7c060e6 to c65947d). The partition was built to GDS with its ECO
stage on 8 threads and its views written one corner a session; the top
was built on those views on 12 threads. Two changes went into the top's
ECO stage before it ran (a6098d6):

* Capacitance is repaired with a 5% margin, since r67's sign-off found a
  pin 0.25% over its limit at FF on a net that the ECO had not touched.
* The func pass's hold repair keeps the setup repair's 30 ps margin. In
  r67 it took setup from +30.0 to +16.3 ps in the session.

The partition
-------------

The partition's sign-off passes (``make signoff`` at 48545c2)::

    SIGNOFF PASS wps_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its setup margin is much smaller than r59's layout gave: +3.4 ps at SS
after the ECO stage against +65.6 ps, and -18.8 ps at global route against
-4.2 ps. Hold is +9.0 ps at FF. The partition has 334 more placed cells
than r62 (22,776) and 89 more after synthesis (20,710).

The top's ECO, first round
--------------------------

The new top had 65 register clock pins over 60 ps at TT (103.2 ps worst),
against 25 in r67, and its leaves pass took 2,416 s. The func pass
repaired setup to +30.1 ps, and its hold repair kept that margin::

    eco: func  setup   SS setup   30.1 ps  hold   -3.9 ps
    eco: func  repair  SS setup   30.1 ps  hold   12.9 ps

The shift pass routed 574 nets in 2,528 s, with 6,460 violations after the
router's first pass (968 in the leaves pass). Read after routing, the
result missed in three ways::

    eco: shift routed  SS setup 4957.9 ps  hold  -10.7 ps  slew slack -108.6 ps (10 over)
    eco: func  before  SS setup  -39.9 ps  hold   16.1 ps  slew slack -108.6 ps (10 over)

The func figure is the second round's first reading. The round times the
nets that it creates as ideal wires until they are routed. A new hold
buffer, ``hold15115`` (HB4xp67), drove 17.1 fF of routed wire at 427 ps of
slew. Two HB4xp67 on ``parser_data[24]`` took 149.0 and 187.5 ps once their
wires were in, and put ``u_dispatch.word0[24]`` at -41.3 ps. The compares
into ``u_scoreboard.grant_count`` lost as much. Setup moved by 70 ps
between the session and the routed result, against 42 ps in r67.

The second round
----------------

The flow's second round (``eco2``) reads the first round's routed and
extracted result, where those nets have their wires. Its setup repair
stopped with SIGSEGV twice, first in the buffer removal move's slew
estimate (``GlobalRouter::getPinGridPositions``, as in r66), then without
that move in the threshold swap move's callback
(``GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``). The
round now leaves setup to the threshold-swap stage
(``top_eco_round2.tcl``, 4422225) and repairs slew, capacitance and hold::

    eco: func  design  SS setup  -39.9 ps  hold   16.1 ps  slew slack   -2.4 ps (7 over)
    eco: func  repair  FF setup  263.5 ps  hold   10.1 ps
    eco: shift routed  SS setup 4957.7 ps  hold    5.5 ps  slew slack   -3.0 ps (6 over)

It added 31 cells in func and 204 in shift, where the engine inputs of
``u_port0`` and ``u_port1`` missed hold by up to 10.3 ps, and routed 471
nets in 1,769 s.
``top-vt`` now reads the second round's result (``TOP_VT_FROM``, c1ee7c9)::

    vt: before  SS setup -39.5 ps, hold floors SS 0.0 TT 0.0 FF 0.0
    vt: round 0, 63 swaps, SS setup -23.3 ps
    vt: SS setup at the top's registers -39.5 ps before, -23.3 ps after 66 swaps

No swap was refused for hold. The stage stopped because every cell on the
worst path was SLVT already.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=6 JOBS=12`` ran at
48545c2, which removed the capacitance row::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst _29847_/C 0.3233 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.023329 ns (at least 0), u_port0/prog_count[6] to u_scoreboard.grant_count[31]$_SDFFE_PN0P_/D; 2 of 12693 endpoints miss
            fail output_setup/func/SS: -0.047675 ns (at least 0), u_port1/scan_out[2] to scan_out[10]; 8 of 1119 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.26254 ns (at least 0), eng5_rx_data[98] to u_port5/eng_rx_data[98]; 1048 of 12679 endpoints miss [open: tool: ...]

The capacitance miss is gone. The worst setup path leaves ``u_port0``
432.8 ps after the clock edge, crosses half the die through a BUFx16f on
43.4 fF, and then a NAND2x2 takes 162.2 ps. The slew miss is on the nine
compare inputs of ``net10713``. Its driver ``place10718`` (BUFx5) keeps
within the 304 ps that the ECO's slew step allows at a driver's own pin,
and the wire adds the rest. Both misses went into ``signoff/pending``
(1aa53dc), and the top's sign-off ran again on the same build with that
list::

    SIGNOFF OPEN wps_top (not signed off): 25 passed; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: The top at SS unless stated, in sign-off
   :header-rows: 1

   * - figure
     - r67
     - r68
   * - setup inside the top
     - +9.3 ps
     - -23.3 ps, 2 endpoints
   * - slew, capacitance
     - one pin over capacitance at FF
     - 6 pins at 323.3 ps against 320 ps
   * - output setup, engine clocks' scan outputs (``tool:`` row)
     - -71.7 ps, 13
     - -47.7 ps, 8
   * - hold in func (``tool:`` row, engine inputs)
     - -232.1 ps
     - -262.5 ps (-166.0 ps at FF)
   * - hold in shift
     - met at every corner
     - +6.0 ps SS, +13.4 ps TT, +9.9 ps FF
   * - clock-pin slew at TT
     - 50.2 ps
     - 54.5 ps
   * - placed cells, cell area
     - 31,389, 4,495.1 um2
     - 30,878, 4,410.1 um2
   * - IR drop, power at TT
     - 0.80%, 241.7 mW
     - 0.80%, 243.2 mW

The engine-input row deepens because the partition's views now derate
their input check arcs, as the views chapter expected.

Own checks
----------

The own checks ran inside the same ``make signoff``::

    check.check-scan         pass
    check.check-reset        pass
    check.check-snapshot     pass
    check.check-ctx-tables   pass
    check.check-clock-tree   FAIL (exit 2)
    check.check-targets      FAIL (exit 2)
    check.check-flat         FAIL (exit 2)

The snapshot check passes for the first time: every load in every run
takes 167 cycles or less (``engines`` 192 before the RTL change). The
partition's ``clk_core`` skew reads 82.1 ps (r59's layout 84.3 ps). Its
Gray-bus spread now misses::

    FAIL  gray_spread  u_fifo_down.u_write_sync: 8 bits into clk_eng, spread 207.9 ps (108.0 ps at the late derate alone), limit 200
    FAIL  gray_spread  u_fifo_up.u_write_sync: 8 bits into clk_core, spread 201.0 ps (99.6 ps at the late derate alone), limit 200

Across levels the clock tree is worse than r67's, since the top was built
anew on the new views::

    FAIL  skew  clk_core slow func, 37223 registers, 33 macro pins: 401.2 to 698.0 ps, skew 291.7 ps after 5.1 ps of common-path credit ... across both levels, limit 100
    FAIL  insertion  clk_core u_port2 slow func, 4099 registers, 2 macro pins: 698.0 ps from the top's clock port ..., limit 600

Flat timing on the stitched SPEF::

    FAIL  setup  func slow: WNS -168.1 ps, TNS -2058.3 ps
    FAIL  hold  func fast: WNS -0.8 ps, TNS -1.9 ps
    FAIL  hold  shift slow: WNS -170.8 ps, TNS -20628.3 ps
    FAIL  hold  shift fast: WNS -199.0 ps, TNS -29323.5 ps

The func setup miss is on the engine clocks' scan inputs, which the flat
session times from the partitions' registers in func (the cause of the two
``tool:`` rows), followed by the compares at -23.8 ps. r67's descriptor
net (-390.4 ps) is no longer among the 55 worst paths. The shift misses
are the partitions' own Gray crossings (``u_port2/u_fifo_up.write_gray[3]``
into ``u_write_sync.stage1[3]``). Hold buffers are 3.14% of the
partition's cell area and 6.23% of the top's, and SLVT cells 6.97% and
11.78%.

What was not done
-----------------

The slew step of the ECO now judges a buffer at its loads as well as at
its own pin, and the partition views carry input slew limits and check
tables (merged from branch ``pinslew`` after this run). Neither is in any
layout yet. Read on r68's result in a session, the new slew step finds
118 buffers over 304 ps at a pin of their nets, ``place10718`` among them;
most of the others drive descriptor nets into the partitions, which the
views' new limits hand to the placement's repair. The placement's design repair took the 342 partition pins over
their new limits in a session on r68's placed top only (218 buffers). The
threshold-swap stage's hold guard again refused no swap. Its
shift-session guard was seen to stop the stage on r68's second round with
200 ps of hold uncertainty (``[ERROR FLW-0048] shift hold at SS is
-184.4678861483631 ps after 66 swaps``), run by hand with the self-test's
settings, since ``make top-vt-selftest`` would first build the ECO again
for its changed slew step. ``make views``
was not run on r68.

The pictures (``img/r68_wps_port.png``, ``img/r68_wps_top.png``) show the
partition after its ECO stage and the top after ``top-vt``.
