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
       and input checks that carry the level's derates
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
     - with the level's derates, in ``flow/scripts/abstract.tcl``
     - not at all

For each input and each clock that the model checks it against, the script
sets a zero input delay on that clock alone and takes the worst setup and
hold margin at the clock's registers with the SDC's derates in place, as
data delay less capture clock latency plus the register's setup time for
setup, and the reverse plus the hold time for hold. This is the sum that
``write_timing_model`` forms without derates.
``flow/scripts/view_checks.py`` then puts these margins into the model's
check arcs. The merge fails on a check arc without a margin, on a margin
that the model lacks, on a margin below the model's own (a derate only adds
to a check), on an unread line and on a model in another time unit. On the
partition's database of r65 the derates raise the hold margins by 9.8 to
16.2 ps at FF (median 11.2 ps) and 16.6 to 27.1 ps at SS (median 20.1 ps),
and the setup margins by 8.6 to 23.3 ps at FF and 15.1 to 37.5 ps at SS. A
check arc that ``write_timing_model`` derives from a ``set_max_delay`` bound
within one clock is kept as written (``rst_eng_n`` against ``clk_eng``, two
arcs in the partition, and the setup arcs of the top's ``rst_core_n``,
``presetn`` and ``rst_eng_n`` ports, 20 arcs), because the bound, not a
check, ends every clocked path there, so no derated margin can be measured
for it. The merge's self-test (``make views-checks-selftest``, in CI) feeds
it five bad inputs from ``tests/cases/view_checks`` and must see each fail.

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
