Constraints
===========

Each level has one SDC file for each mode in ``constraints/``, and the top
has a third file that only the implementation flow reads. Times are in
picoseconds and loads in femtofarads, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - read by
   * - ``wps_port.func.sdc``
     - the flow (synthesis, floorplan, and again after the clock tree), the
       partition's timing views, the ECO stage, CI's placement check,
       sign-off mode ``func`` and the own checks
   * - ``wps_port.shift.sdc``
     - CI's placement check, sign-off mode ``shift`` and the own checks
   * - ``wps_top.func.sdc``
     - the flow (synthesis, floorplan, and again after the clock tree), the
       ECO stage's first pass, sign-off mode ``func`` and the own checks
   * - ``wps_top.shift.sdc``
     - the ECO stage's second pass, sign-off mode ``shift`` and the own
       checks
   * - ``wps_top.flow.sdc``
     - the top's flow only, after ``wps_top.func.sdc`` once the clock tree
       is built, and the ECO stage's first pass

Sign-off and the own checks set ``SIGNOFF_MODE`` before they read a file,
and the flow and the views never do. The ``func`` files use it to choose
between the two readings described under Test inputs.

Every file is arranged in the same order. Clocks, derates, case analysis,
drivers and loads come first, because the port budgets count from the
registers' mean clock arrival, and ``at_mean_arrival`` (from the sign-off
Tcl file ``/opt/signoff/sdc.tcl``) measures that arrival with those settings
in place. The port budgets follow, grouped by clock and then by interface,
and an exception that belongs to one interface stands with it. The
exceptions between clocks close the file. Each exception has its reason
written above it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - clock
     - defined on
     - period (ps)
     - modes
   * - ``clk_core``
     - port ``clk_core`` (both levels)
     - 1111
     - func
   * - ``clk_eng``
     - partition port ``clk_eng``
     - 1111
     - func
   * - ``clk_eng_0`` .. ``clk_eng_7``
     - top ports ``clk_eng[p]``
     - 1111
     - func
   * - ``pclk``
     - top port ``pclk``
     - 10000
     - func
   * - ``scan_clk``
     - top port ``scan_clk``, and both partition clock ports
     - 10000
     - shift

Every clock has an uncertainty of 35 ps for setup and 10 ps for hold. The
timing derate is 0.95 early and 1.05 late on cells and nets, and 0.90 and
1.10 on the cell delays of ``fakeregfile_128x64`` and ``fakeram_256x64``,
which have a typical view only. The engine clocks are constrained at their
fastest rate, since the engine cluster may run them anywhere up to 900 MHz.

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1, ``scan_clk`` is
the only clock, and every port has 4000 ps in and out against it, the
resets included, because they bypass their synchronisers in test.

Test inputs
-----------

Sign-off holds ``test_mode`` and ``scan_en`` at 0 in ``func`` by case
analysis. The flow reads the same file without the case analysis, so that
the scan paths, which lie on the functional clock trees, get their hold
repair in the same run. There the two inputs have 400 ps against
``clk_core``. At the top, where ``scan_en`` fans out across the whole die,
their paths in the flow also get nine ``clk_core`` periods for setup, with
hold at the launching edge, because they change only in test, against the
10 ns of ``scan_clk``. Before this, the top's first placement on its
present outline (r10) had 508 failing endpoints, every one on a path from
``presetn``, ``scan_en`` or ``test_mode``.

Port budgets
------------

Input and output delays count from the mean arrival of the clock at the
registers, so a budget is the time that the logic outside the level may use
after the clock edge, without the insertion delay. The maximum is given
below. The minimum is 0 everywhere, which takes the launching register on
the other side to switch no earlier than the mean arrival. Before the
clock tree is built the same lines count from the clock port.

The top's budgets are those of the requirements. Engine outputs carry 5 fF,
every other output 10 fF, and every input, the clocks included, is driven by
``BUFx4_ASAP7_75t_R``.

.. list-table:: wps_top, func
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - in (ps)
     - out (ps)
   * - ``parser_*``
     - ``clk_core``
     - 550
     - 550
   * - ``scan_in``, ``scan_out`` [0..2], and [4+4p], [5+4p] (chains 0
       and 1 of partition p)
     - ``clk_core``
     - 400
     - 400
   * - ``test_mode``, ``scan_en`` (flow only)
     - ``clk_core``
     - 400
     -
   * - ``apb_*``
     - ``pclk``
     - 5000
     - 5000
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 4000
     - 4000
   * - ``eng<p>_*``
     - ``clk_eng_<p>``
     - 450
     - 450
   * - ``scan_in``, ``scan_out`` [6+4p], [7+4p] (chains 2 and 3 of
       partition p)
     - ``clk_eng_<p>``
     - 400
     - 400
   * - ``rst_core_n``, ``presetn``, ``rst_eng_n[p]``
     - none
     - see Exceptions
     -

The partition's budgets follow from the floorplan. Its north pins meet
either the registers of the top's band just above it or, for ``prog_*``
and ``grant_count``, the scoreboard at the die centre, up to 230 um away
with no register between. The estimates used are those of the slow corner:
55 ps clock-to-output of a register, 150 ps for 230 um of repeated M5 and M6
wire with its drivers, 40 ps for a short hop with a port buffer, 15 ps of
setup, and the 100 ps of ``clk_core`` skew allowed across the two levels. A
level's share of the 1076 ps left after uncertainty is the period less its
budget.

.. list-table:: wps_port, func
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - clock
     - in (ps)
     - out (ps)
   * - ``desc_*``, ``req_*``, ``rsp_*``, ``cfg_*``, ``stat_*``,
       ``rst_core_n``
     - ``clk_core``
     - 400
     - 400
   * - ``prog_*``
     - ``clk_core``
     -
     - 850
   * - ``grant_count``
     - ``clk_core``
     - 400
     -
   * - ``scan_in``, ``scan_out`` [0, 1]
     - ``clk_core``
     - 400
     - 400
   * - ``test_mode``, ``scan_en`` (flow only)
     - ``clk_core``
     - 400
     -
   * - ``eng_*``, ``rst_eng_n``
     - ``clk_eng``
     - 500
     - 500
   * - ``scan_in``, ``scan_out`` [2, 3]
     - ``clk_eng``
     - 400
     - 400

The derivations are as follows.

* Local channels. The top's side needs 55 + 40 + 100 = 195 ps (register,
  hop, skew), or 195 + 15 of setup for an input to the top. 400 ps leaves
  the top about 190 ps of margin and the partition 676 ps, ample for a
  boundary register. ``rst_core_n`` is one of them, because the top drives
  it from a register after its own reset synchroniser.
* ``prog_*``. The top's side is the wire to the centre (150 ps), the
  scoreboard's compare of the eight counts and its grant register (setup
  15 ps) and the skew (100 ps). With 850 ps the compare has 585 ps, and the
  partition has 226 ps (less 35 ps of uncertainty) from its clock to the pin,
  enough for a register next to the north edge, whose own share is about
  100 ps. The one-cycle compare is the block's tightest path, so the
  partition gives up the margin.
* ``grant_count``. The scoreboard's register (55 ps), the wire (150 ps), the
  skew (100 ps) and 5% of that for variation make 320 ps, rounded up to
  400 ps. The partition has 676 ps for its stepping grant register.
* ``eng_*``. The top's 450 ps, plus the top's port buffer and the few
  microns from the die edge to the partition pin (30 ps) and 20 ps of margin,
  since the top pins lie straight below the partition pins.
* Scan ports in func. They carry the last flop of a chain or feed the first.
  400 ps covers a chain end anywhere in the partition and the wire through
  the top.

The partition's inputs are driven by ``BUFx4_ASAP7_75t_R``, as the top's
port buffers drive them, and its outputs carry 5 fF, the input of a top-level
buffer and a short wire. The partition's timing views are written without the
driving cell, because ``write_timing_model`` would count that cell into every
arc, and one view for each corner serves both modes, since it is written with
``test_mode`` and ``scan_en`` free.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - level, file
     - exception
     - reason
     - covered by
   * - both, all
     - ``set_case_analysis`` on ``test_mode`` and ``scan_en``, 0 in
       ``func`` (sign-off only) and 1 in ``shift``
     - static test inputs, which select the functional clocks and D inputs
       in ``func`` and ``scan_clk`` and the SI inputs in ``shift``
     - the mode definitions
   * - wps_port, func
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_eng_n``
     - raw engine reset, asynchronous to ``clk_eng``, sampled only by the
       partition's ``wps_reset_sync``
     - sign-off's crossing check (reset scheme)
   * - wps_port, func
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_core`` and ``clk_eng``, both
       ways
     - asynchronous clocks; every path between them is a FIFO pointer, the
       progress or grant Gray count, or a status bit into a ``wps_sync``
     - sign-off's crossing check, and the own Gray-bus check
   * - wps_top, func
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``presetn`` and
       ``rst_eng_n[*]``, with no input delay
     - raw resets into ``wps_reset_sync`` (the engine resets inside the
       partitions); an input delay against the registers' mean arrival
       would start them after the whole top tree
     - sign-off's crossing check (reset scheme, and the partition's own run
       for ``rst_eng_n``)
   * - wps_top, func
     - the same between ``pclk`` and ``clk_core``, both ways
     - request and acknowledge handshake with held data in ``wps_regs``
     - sign-off's crossing check (synchroniser and qualified schemes)
   * - wps_top, func (flow only)
     - ``set_multicycle_path`` of 9 for setup and 8 for hold from
       ``scan_en`` and ``test_mode``
     - test inputs, which change only against ``scan_clk`` (10 ns)
     - none; sign-off times the two inputs as constants instead
   * - wps_top, flow
     - ``set_false_path -hold`` from every engine input
     - the budget counts from registers inside the partitions, which the
       top sees only through the partition's clock pin
     - the own flat timing of both levels
   * - wps_top, flow
     - ``set_max_delay 9999`` from ``scan_en`` and ``test_mode`` to
       ``pclk``
     - the crossing bound towards ``pclk`` would otherwise override the
       nine-period multicycle
     - none, as the multicycle
   * - wps_top, flow
     - ``set_case_analysis 0`` on ``test_mode``
     - left free, it made the flow chase the raw resets through the test
       bypass into every register under the one-period reset bound
     - sign-off's ``shift`` mode times the bypass
   * - wps_top, flow
     - ``set_false_path -hold`` from ``scan_en`` and ``test_mode`` to
       ``pclk``
     - the hold multicycle, counted against the 10 ns ``pclk``, asked for
       71 ns of hold delay; both inputs are static
     - none, as the multicycle

Each crossing is bounded to one period of the destination clock, and never
more than 1111 ps, so a crossing into ``pclk`` is also bounded to 1111 ps.
The bound is taken without clock latency, so it is a pure wire and logic
delay between the two registers. The bit-to-bit spread of the Gray buses is
not an SDC constraint and is measured by the own Gray-bus check.

A bound from an input port counts the port's input delay. The top's raw
resets therefore have none, and the partition's ``rst_eng_n`` has the engine
interface's 500 ps, well inside 1111 ps. The APB signals' 4000 ps on
``presetn`` had left its path 3.1 ns over the bound (r10).

The flow-only multicycle and false paths of the test inputs have no proof
and no testbench assertion that the inputs stay static. Sign-off does not
read them, since it holds both inputs by case analysis.

Shift-mode hold in the flow
---------------------------

In shift mode ``scan_clk`` reaches every register through the functional
trees, so the crossings that are asynchronous in ``func`` get a same-edge
hold check. The flow times only the functional mode, so after the clock
tree it lifts the functional hold exceptions between ``clk_core`` and
``clk_eng`` in the partition (in the flow's tree stage) and between ``pclk``
and ``clk_core`` at the top (in ``wps_top.flow.sdc``), and its hold repair
then covers the shift-mode check as well. The setup bounds stay. The raw
resets are treated the same way: their functional hold exceptions are
lifted in the flow and in both ECO stages, because in shift their input
budgets count from ``scan_clk`` and the synchronisers' first stages have a
hold check there. Sign-off reads the committed SDC files with their
exceptions in place.

At the top, chains of delay cells balance the test clocks after the tree is
built, sized from a probe clock on ``scan_clk``. In shift an engine clock
pin can lag its partition's ``clk_core`` pin, which the partition's shift
constraints (both pins on one clock) don't allow, so the ``clk_core`` mux's
``scan_clk`` input is delayed until no engine pin lags, and each engine
mux's ``scan_clk`` input until its pin is within half a delay cell of the
``clk_core`` pin. The functional engine clocks keep their short path. A
chain after the ``pclk`` mux brings the ``pclk`` registers to the mean
``clk_core`` arrival in both modes.

The top's ECO stage repairs the routed top in two passes, because this
OpenROAD cannot time the two modes in one session when both hold port
budgets with a reference pin (run r63). A pass of its own splits the slow
clock leaves before them and routes the new clock nets, so that both
repairs time the clock as it will be built (run r65). The first pass reads the flow's
constraints as above. The second reads ``wps_top.shift.sdc`` as sign-off
does, so that its hold repair sees the shift-mode checks themselves. In
that pass each engine mux's ``scan_clk`` chain grows by a tree buffer at a
time while the engine outputs miss hold in shift and the engine inputs keep
10 ps. The outputs launch from the partitions' ``clk_eng`` registers,
whose arrival in shift fell up to 51 ps before the top registers' mean,
against which their shift budgets count (r62).

Every ECO pass reads the kit's sequential libraries through run-time copies
in which the clock gates' ``CLK`` to ``GCLK`` arcs carry no ``when``
condition. The kit states them under ``ENA + !ENA * SE``, and with
``scan_en`` held at 1 OpenSTA then passes no clock edge through a gate, so
every register behind a gate went untimed in the shift pass (r64's one
shift hold miss at FF lay behind the snapshot access gate). Sign-off times
those registers. The func pass also leaves the scan outputs out of its
setup repair, because their paths run from a partition register to the
port, where the top's ECO cannot gain 70 ps, and the repair otherwise
stays on them as its worst endpoint. Sign-off times them as the
constraints above say.

The func pass times a resized or swapped cell's nets on their extracted
wires and a new cell's nets as ideal wires, and the shift pass then routes
every net of a new, resized or moved cell again. On the routed top those
nets come back longer, on more layers and with more vias (run r77: up to
twice their length; the nets over the slew limit after r77's second round
held 113 to 229 vias for 111 to 149 um of half-perimeter), so setup and,
first, slew are repaired by threshold swaps: a cell goes to its SLVT twin,
which has the same footprint and pin shapes, so that its nets keep their
wires and the session's timing stands. The design repair buffers the slew
that the swaps leave, to within 5% of the limit, on a wire estimate of
0.060 kohm and 0.35 fF per um of half-perimeter, which is what those
routed nets measured (the platform's estimate is 0.032 kohm and 0.17 fF).
Each buffer that it adds is timed with that estimate of its net as a
lumped load and steps up in drive until its output slew, with the wire's
Elmore ramp added in quadrature, stays within 304 ps. The shift pass
steps no buffer up: a stronger buffer has another outline, so its nets
are routed again, and in run r78's first trial the two that it stepped up
came back from routing at 457 to 459 ps. The hold repair keeps the setup
margin of 30 ps. A swap is kept only where hold stays at
or above its value before the swaps (or 0 ps) at SS, TT and FF, counted
at every endpoint but the top's ports and the partitions' engine inputs;
setup is counted at every endpoint but the engine clocks' scan outputs,
the two ``tool:`` rows of sign-off. A second round (``eco2``) runs the
same passes on the first round's routed and extracted result, where the
new nets have their wires; it copies its source where it finds no
violation, and routes nothing where it only swaps. The stage ``top-vt``
then reads the second round's result in sign-off's two modes and makes
the same slew and setup swaps on it; the shift session fails the stage if
hold in shift is lost at any corner, and the final stage writes the layout
and its extraction again. In run r78 no pin was over its slew limit at any corner
after either round's routing; the first round's routing took setup at SS
from +30.6 ps in its session to -33.9 ps, and the second round's 36
swaps brought it back to +31.7 ps.
