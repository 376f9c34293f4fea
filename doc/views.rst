Views
=====

Each level is handed to chip integration as a set of views written from its
final routed database. ``make views`` (the default target) writes them
under ``build/views/wps_port/`` and ``build/views/wps_top/`` and then reads
the top's views back into a fresh OpenROAD session. The partition's views
must be the ones that the top was built and timed on, and the target stops
where they are not.

Views of a level
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file (LEVEL is wps_port or wps_top)
     - content
   * - layout
     - ``LEVEL.gds``
     - the flow's ``6_final.gds``. The top's contains the routed partition
       in all eight instances. The SRAM and FIFO macros are empty cells,
       because the kit has no layout for them.
   * - physical abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: outline, pins and
       obstructions over every layer that the level uses
   * - timing abstract
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one OpenROAD session for
       each corner, with the extracted parasitics and the built clock tree,
       a slew limit on every data input, and input checks that carry the
       level's derates and follow the input's transition
   * - netlist
     - ``LEVEL.v``
     - the routed netlist with scan inserted, without physical-only cells
       (fill, tap, decap). The top's holds the partitions and SRAMs as
       instances.
   * - parasitics
     - ``LEVEL.spef``
     - the flow's extraction of the routed database, valid at every corner
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the repository's constraints of each mode, as sign-off reads them

The timing abstracts are written by ``flow/scripts/abstract.tcl``, the same
script that writes the partition's views for the top's build. Each session
loads one corner only, because with several corners loaded every view gets
the slow corner's clock-to-output times. The script reads the functional
SDC with ``set_driving_cell`` removed, because ``write_timing_model`` would
otherwise count the driving cell into every arc and hide hold at the next
level up. The port budgets are removed as well, since
``write_timing_model`` sets them aside in any case. ``test_mode`` and
``scan_en`` are left free, so that one view holds the paths of both modes.
The source latency is set to zero, and the level's own insertion delay
stays in the arcs.

Input slew limits
-----------------

Every data input of a timing abstract carries a ``max_transition`` for its
corner, so that the level above buffers a long net into the pin and its
sign-off checks the slew there. Without a limit at the pin, the first cell
inside the level takes whatever slew arrives, and nothing reports it.

An input's limit is the tightest limit among the cells that its net
reaches inside the level, less the slew that the level's own wire adds
between the pin and those cells. The abstract script measures both in the
corner's own session. It sets a ramp of 1,000 ps on every data input at
once, which puts every first cell over its limit, and reads the slack of
each first cell from ``report_check_types -max_slew -violators``. The
input's limit is the ramp plus the worst slack among its first cells,
rounded down to a whole picosecond. The delay calculator adds a port's
wire Elmore delay times ln 9 to the port's slew whatever the ramp, so the
result does not depend on the ramp (1.07 ps from ``desc_data[44]`` to its
hold buffer at SS, with a zero and with a 300 ps ramp). Clock inputs get
no limit, because the view has none for them and the level above builds
its clock tree to its own targets. The supplies, which
``write_timing_model`` gives as plain inputs, get none either, and neither
does an input that no cell reads, which the merge lists by name. An input
whose cells carry no limit fails the merge.

In the partition every data input reaches exactly one cell, an input
buffer or a hold buffer near the pin, with the kit's limit of 320 ps, so
the limits differ only by the wire. On the partition's ECO database of r68
(a6098d6) they are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - corner
     - inputs
     - limits
     - ``desc_data``
     - tightest
   * - SS
     - 301
     - 303 to 319 ps
     - 316 to 319 ps (318 ps on bit 44)
     - ``eng_rx_valid``, 303 ps
   * - TT
     - 301
     - 303 to 319 ps
     - 315 to 319 ps (318 ps on bit 44)
     - ``eng_rx_valid``, 303 ps
   * - FF
     - 301
     - 303 to 319 ps
     - 315 to 319 ps (318 ps on bit 44)
     - ``eng_rx_valid``, 303 ps

The wire takes at most 4 ps from 298 of the inputs at SS. The other three
reach an input buffer further from the pin: ``eng_rx_valid`` (303 ps, 16.6
ps of wire slew), ``grant_count[8]`` (313 ps) and ``rst_eng_n`` (314 ps).

The top's views use the same script. Its three sessions were run on the
routed top of r68 (variant ``base``) with the partition views above, but
not through ``make views``, so the read-back did not run. Each wrote 1,151
limits, from 257 to 319 ps at SS and TT and from 256 ps at FF
(``parser_data[10]`` the tightest), and no limit on the 26 inputs that no
cell reads (``apb_pwdata[31:9]`` and ``parser_data[2:0]``). A session took
14 to 15 minutes on 3 threads.

Derates
-------

The installed ``write_timing_model`` sets the SDC's derates aside for the
whole model, so every arc that it writes is underated. The level above
reads the view with its own 5% derate, which it applies to cell delay arcs
and not to check arcs. The arcs are therefore treated as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - arc
     - written
     - derated by the level above
   * - clock to output (``rising_edge``)
     - underated, from the latest arrival of each transition
     - once, early for hold and late for setup
   * - clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - underated
     - once
   * - input setup and hold (``setup_rising``, ``hold_rising``)
     - with the level's derates, in ``flow/scripts/abstract.tcl``, as tables
       over the input's transition
     - not at all

For each input and each clock that the model checks it against, the script
sets a zero input delay on that clock alone and takes the worst setup and
hold margin at the clock's registers with the SDC's derates in place, as
data delay less capture clock latency plus the register's setup time for
setup, and the reverse plus the hold time for hold. This is the sum that
``write_timing_model`` forms without derates.
``flow/scripts/view_checks.py`` then puts these margins into the model's
check arcs. On the partition's database of r65 the derates raise the hold
margins by 9.8 to 16.2 ps at FF (median 11.2 ps) and 16.6 to 27.1 ps at SS
(median 20.1 ps), and the setup margins by 8.6 to 23.3 ps at FF and 15.1
to 37.5 ps at SS, all at an ideal input edge. A check arc that
``write_timing_model`` derives from a ``set_max_delay`` bound within one
clock is kept as written (``rst_eng_n`` against ``clk_eng``, two arcs in
the partition, and the setup arcs of the top's ``rst_core_n``, ``presetn``
and ``rst_eng_n`` ports, 20 arcs), because the bound, not a check, ends
every clocked path there, so no derated margin can be measured for it.

Check tables
------------

``write_timing_model`` writes each check arc as a single value, taken at
the session's ideal edge on the input. A slower edge delays the data
through the first cell, so the setup margin grows with the input's
transition and the hold margin shrinks. From a zero transition to the
input's limit they move as follows on the partition's ECO database of
r68, with the derates in place (1,208 arcs at each corner, half of
them setup):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - setup
     - hold
     - ``desc_data[44]``, rise, setup and hold
   * - SS
     - +29.9 to +108.0 ps, median +106.3
     - -27.3 to -97.7 ps, median -96.1
     - -42.7 to +63.7 ps, 129.9 to 33.7 ps
   * - TT
     - +19.0 to +99.5 ps, median +85.8
     - -18.4 to -90.0 ps, median -77.6
     - -47.7 to +38.3 ps, 108.9 to 31.1 ps
   * - FF
     - +11.9 to +80.0 ps, median +62.3
     - -11.5 to -72.4 ps, median -56.4
     - -47.7 to +14.6 ps, 96.1 to 39.7 ps

A scalar setup arc taken at the limit would charge about 100 ps at SS to
every input that arrives with a fast edge, so each derated margin is
measured at input transitions of 0, 80 and 160 ps and at the input's limit,
and written as a table over ``constrained_pin_transition`` (template
``check_slew_4``, each table with its own index). Hold keeps its ideal-edge
value at a fast edge and follows a slow one. The kit's cell tables step at
80 and 160 ps of input slew, and the margins are close to linear between
those points. Against margins measured in separate sessions at 120 ps and
at three quarters of each limit, the tables are within 0.4 ps at SS and FF.
Below 80 ps the kit's finer steps (5 to 40 ps) bend the margins a little:
at 20 and 40 ps a table reads up to 2.4 ps less setup at SS (2.0 ps at FF)
and up to 1.3 ps less hold at SS and FF than measured. Above the limit the
timer extends the last segment, and the pin's slew check reports the input
in any case. The clock pin's transition does not enter the tables (see
below). With four searches for each margin, the partition's three sessions
take 11 minutes on 3 threads.

The merge fails on a check arc without a margin, on a margin that the
model lacks, on a margin below the model's own at an ideal edge (a derate
only adds to a check), on an unread line and on a model in another time
unit. For the slew limits it fails on an input whose cells carry no
limit, on a limit at or below zero, on a data input of the model without a
limit, on a limit for a pin that is no data input, on an unread input with
a limit or check margins, on a table that does not start at an ideal edge
or does not end at the input's limit, and on margins without their corner
or of another corner than the model's. The merge's self-test (``make
views-checks-selftest``, in CI) feeds it twelve bad inputs from
``tests/cases/view_checks`` and must see each fail with its own message.

Partition pins on the top
-------------------------

The top's flow and sign-off read the limits from the partition's Liberty
view like those of any cell, so design repair at placement, at global
routing and in the ECO stage sees a net that breaks one. The top of r68,
routed at a6098d6 and taken after its first ECO round (flow variant
``eco``), was built on views without limits. Read with the new views, its extraction
and the functional SDC as sign-off reads it, in one OpenROAD session at SS,
TT and FF, it has these partition pins over their limit:

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 38

   * - corner
     - partition pins over the limit
     - nets
     - worst
   * - SS
     - 342
     - 104
     - ``u_port0/desc_data[13]``, 1,028.3 ps against 319 ps
   * - TT
     - 276
     - 85
     - ``u_port0/desc_data[13]``, 974.7 ps against 319 ps
   * - FF
     - 260
     - 84
     - ``u_port0/desc_data[13]``, 949.1 ps against 319 ps

At SS, 326 of the pins are descriptor bits (``desc_data``), and the others
are ``test_mode`` into all eight partitions, ``rsp_valid`` (4),
``cfg_enable`` (3) and ``desc_valid`` (1). ``u_port0`` to ``u_port3`` hold
308 of them. The slews over the limit run from 318.2 to 1,028.3 ps (median
500.1 ps). The same build before its ECO stage (variant ``base``) gives
357, 279 and 255 pins on 104, 87 and 84 nets. The ten worst at SS after
the ECO stage, by slack, are:

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 30 12

   * - pin
     - slew (ps)
     - limit (ps)
     - driver
     - net (fF)
   * - ``u_port0/desc_data[13]``
     - 1,028.3
     - 319
     - ``place10882`` BUFx3 (``net10877``)
     - 73.8
   * - ``u_port0/test_mode``
     - 997.7
     - 319
     - ``place12131`` BUFx6f (``net12126``)
     - 122.9
   * - ``u_port1/desc_data[13]``
     - 994.6
     - 319
     - ``place10882`` BUFx3
     - 73.8
   * - ``u_port1/test_mode``
     - 982.1
     - 319
     - ``place12131`` BUFx6f
     - 122.9
   * - ``u_port0/desc_data[36]``
     - 959.8
     - 316
     - ``place11002`` BUFx4 (``net10997``)
     - 86.9
   * - ``u_port1/desc_data[36]``
     - 945.3
     - 316
     - ``place11002`` BUFx4
     - 86.9
   * - ``u_port0/desc_data[63]``
     - 919.8
     - 318
     - ``place10947`` BUFx4 (``net10942``)
     - 76.8
   * - ``u_port2/desc_data[13]``
     - 920.6
     - 319
     - ``place10882`` BUFx3
     - 73.8
   * - ``u_port2/test_mode``
     - 911.1
     - 319
     - ``place12131`` BUFx6f
     - 122.9
   * - ``u_port2/desc_data[36]``
     - 908.1
     - 316
     - ``place11002`` BUFx4
     - 86.9

``test_mode`` is held by case analysis in the functional mode, but the slew
check at a pin does not depend on the mode. The same session gives
``u_port0/desc_data[44]`` 724.0 ps at SS against its 318 ps. With the
check tables the worst setup path into that pin takes a setup time of
204.4 ps, where the scalar arcs gave -42.7 ps, and its slack falls from
+380.9 to +159.1 ps. The table is extended past its last point there, so
the figure is not exact. The session's worst setup at SS stays at -47.6
ps, and its worst hold at FF moves from -166.2 to -164.4 ps. Before the
ECO stage the tables had moved the worst setup at SS from -47.5 to -68.5
ps, at ``u_port0/rst_core_n``, whose slew is within its limit but slow.
These are the session's figures, not sign-off's.

The placement stage's design repair takes the limits up. On the same
build's placed database (``3_place.odb``), read with the new views at SS
and FF on the placement estimate, 280 partition pins are over their limit
at SS and 223 at FF, with ``u_port0/test_mode`` worst at 998.2 ps.
``repair_design -slew_margin 20``, as the placement stage runs it, inserted
218 buffers in 102 nets (0.1% more cell area), after which no partition
pin is over its limit at either corner on the same estimate, and the worst
setup at SS with ideal clocks stays at +68.6 ps. The buffers were not
legalized or routed, and the ECO stage's design repair, which reads the
same views, was not run on them.

Two limits of the timing abstracts remain, and both were measured on the
partition's database of r65 at FF without derates:

- A clock-to-output arc has one table per transition, taken from the latest
  arrival, and the level above uses it for hold as well. The earliest
  arrival of an output transition is 5.6 to 23.2 ps earlier (7.7 ps in the
  median of 644 transitions, 6.8 ps at ``req_hold``), so hold at the level
  above is optimistic by that much. The installed OpenSTA ignores
  ``retaining_rise`` and ``retaining_fall`` tables and, of two
  ``rising_edge`` groups between the same pins, times the first alone, so a
  view cannot carry an early table of its own.
- The session drives the clock pins with an ideal edge, and the tables do
  not depend on the clock pin's slew. On r65's top the ``clk_core`` pins of
  the partitions see 35 to 104 ps of slew at FF (43 to 109 ps at SS) and
  the ``clk_eng`` pins about 6 ps (11 ps at SS). With ``u_port5``'s 62.8 ps
  set on both clock pins, the partition's clock tree, clock-to-output and
  hold check arcs grow by 8.6 to 13.9 ps at FF.

Note that ``write_timing_model`` gives the supplies ``VDD`` and ``VSS`` as
plain input pins without ``pg_pin`` groups. The timing abstracts carry no
power data that has been checked, and the memory macros inside them have
typical views only, so any figure that involves the macros is an estimate.

Parasitics and corners
----------------------

The ASAP7 platform has one set of wire resistance and capacitance values
(``setRC.tcl``) and one extraction model (``rcx_patterns.rules``, model 0).
Neither depends on the process corner, so a per-corner extraction is not
possible with the platform's rules, and one SPEF serves SS, TT and FF. The
sign-off command extracts once as well and gives the same file for every
corner. The partition's SPEF covers its own nets and the top's covers only
the top's nets, with each partition as a Liberty cell.

Constraints
-----------

The functional SDC applies its case analysis on ``test_mode`` and
``scan_en`` only when ``SIGNOFF_MODE`` is set, because the flow leaves both
inputs free for hold repair of the scan paths. The copy in the views sets
``SIGNOFF_MODE`` to the file's mode in its first command, so that an SoC
reads each mode with its case analysis, as sign-off does. Both files source
the sign-off command's ``sdc.tcl`` and place the port budgets at the mean
clock arrival of each level's registers, so the SoC's timing session must
have that file at the same path.

Source databases
----------------

Each level's views come from ``6_final.odb`` and the files beside it in the
flow variant ``eco`` where its final database exists, and in ``base``
otherwise. ``VIEWS_PORT_VARIANT`` and ``VIEWS_TOP_VARIANT`` select a variant
by name. A missing or empty database file fails the target, and so does any
view that is not written or is empty. Before the top's views are written,
the partition's LEF and its three Liberty files just written are compared
byte for byte with those that the top was built on
(``build/flow/wps_port/views``). A difference fails the target, because the
top's GDS, netlist and timing abstract would then not match the partition's
views. The check cannot show that the top's database was built on the files
now in ``build/flow/wps_port/views``, which only the flow's stage keys
record, so a top that was not rebuilt after the partition's views changed
passes it.

The views of a level are written again when its variant changes or one of
its database files changes in size or time. Every session runs on
``VIEWS_THREADS`` threads (2 by default), and its log is kept under
``build/views/logs``.

Read-back
---------

``make views-readback`` loads the views into a fresh OpenROAD session that
knows only the kit and the views, once for each corner and mode (six
sessions). Each session reads:

- the kit's technology LEF, the cell LEFs of the three threshold voltages
  and the SRAM's LEF, and the cell and SRAM Liberty of the corner,
- both levels' LEF and Liberty of the corner, and compares the pins of each
  LEF macro with those of its Liberty cell,
- the top's netlist, linked with the partition's Liberty,
- the top's SPEF, and requires parasitics on every driver of a net with a
  load,
- the top's SDC of the mode, with the clocks propagated,

and reports the worst paths, the worst negative slack and the total
negative slack for setup and hold. A session fails, with a ``FAIL`` line,
on a missing or empty file, a pin that is in one abstract but not in the
other, a loaded driver without full parasitics, any log line that reports a
name as not found (SPEF, netlist or SDC) or a net as unannotated, a tool
error, or an exit without its verdict line. Drivers without a load (the
clock tree's dummy loads, unread inputs and unused tie cells) have no wire
and are counted in the ``pass`` line instead.

The read-back does not judge slack. Its figures are printed as ``note``
lines, and sign-off judges timing. It does not read the GDS, check the
abstracts against the layout, time the top as a black box inside another
design, time paths inside the partitions (``make check-flat`` does), or
read the partition's netlist and SPEF.

``make views-readback-selftest`` gives the read-back three bad SPEFs of the
top at SS in functional mode, and each must fail it: the file cut off
halfway, inside a net (a syntax error), the same file cut after its last
whole net (nets without parasitics), and the file with its first net
renamed to a name that the netlist lacks (a name not found). The views,
the read-back and its self-test need the routed databases, so they run
outside CI.

Read-back of r26 and r48
------------------------

``make views VIEWS_THREADS=2`` was run on the partition's database of r26
and the top's of r48 (flow variant ``base`` at both levels). It wrote every
view and passed the read-back in 389 s: about 1 minute for the partition's
views, 2 minutes for the top's and 3.3 minutes for the six read-back
sessions. The self-test took 85 s and failed the read-back on all three bad
SPEFs. The read-back's worst slacks are listed below beside those of the
sign-off run of r48.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - corner
     - mode
     - setup, read-back (ps)
     - setup, sign-off (ps)
     - hold, read-back (ps)
     - hold, sign-off (ps)
   * - SS
     - func
     - -44.4
     - -44.4
     - -132.2
     - -132.2
   * - TT
     - func
     - 186.9
     - 186.9
     - -109.1
     - -109.1
   * - FF
     - func
     - 275.7
     - 275.7
     - -98.4
     - -98.4
   * - SS
     - shift
     - 5,038.2
     - 5,042.1
     - -182.9
     - -178.5
   * - TT
     - shift
     - 5,339.3
     - 5,347.1
     - -119.9
     - -113.8
   * - FF
     - shift
     - 5,477.8
     - 5,485.1
     - -101.1
     - -101.1

The functional mode agrees at every corner. In shift mode the read-back is
up to 8 ps below sign-off, with the same worst hold endpoint at SS (the
engine output ``eng0_tx_data[8]`` from ``u_port0``). The cause of that
difference was not traced.

Read-back of r65 with derated checks
------------------------------------

``make views VIEWS_THREADS=3`` was run on r65's databases (flow variant
``eco`` at both levels) with the input checks derated as above. It wrote
every view and passed the read-back in 19.5 minutes: 3 minutes for the
partition's views, 14 minutes for the top's and 2.6 minutes for the six
read-back sessions. The top's views derate 4,632 check arcs at each corner
and keep 20. The read-back's worst slacks are listed below beside those of
r65's sign-off run, which read the partition's views without derated
checks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - corner
     - mode
     - setup, read-back (ps)
     - setup, sign-off (ps)
     - hold, read-back (ps)
     - hold, sign-off (ps)
   * - SS
     - func
     - -71.6
     - -71.6
     - -250.6
     - -232.1
   * - TT
     - func
     - 128.3
     - 128.3
     - -191.2
     - -177.8
   * - FF
     - func
     - 240.7
     - 240.7
     - -159.0
     - -148.0
   * - SS
     - shift
     - 4,977.4
     - 4,984.5
     - 0.5
     - 11.1
   * - TT
     - shift
     - 5,300.3
     - 5,314.5
     - 17.6
     - 15.9
   * - FF
     - shift
     - 5,475.1
     - 5,491.9
     - -3.0
     - 3.3

The functional worst hold is the engine inputs' row of sign-off
(``eng7_rx_data[8]`` into ``u_port7`` at SS), which the derated hold
checks of the partition's inputs deepen by 11.0 to 18.5 ps. The worst
setup is the engine clocks' scan outputs, which the change leaves alone.
