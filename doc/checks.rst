Own checks
==========

The sign-off command does not trace scan chains, simulate resets from an
unknown state, time the two levels together, time the snapshot load inside
the block, compare the context init tables with the standards, or measure
the clock-tree, Gray-bus, hold-buffer and threshold-voltage targets of the
specification.
Short scripts in ``scripts/checks`` cover these, and ``checks.mk`` runs them.
Each check prints one ``pass`` or ``FAIL`` line for every item that it
judges, and ``note`` lines for figures without a limit. It exits non-zero
on a miss. A check that cannot run also prints ``FAIL`` and exits non-zero:
a missing database, netlist, SPEF, liberty file or tree list, a setting
that is not given, a loaded net without extracted parasitics, a tool error,
a crash, a time-out or an output line that cannot be read. Every check has
a self-test target that gives it a bad input and passes only when the check
fails on it.

Running the checks
------------------

The clock-tree, target and flat checks run at both corners (SS and FF) and
in both modes (``func`` and ``shift``), one OpenROAD or OpenSTA session for
each, with ``CHECK_THREADS`` threads (2 by default). Logs are written under
``build/checks``.

Every session reads the sequential libraries of its corner from run-time
copies in ``build/checks/liberty``, in which the condition ``(ENA) + (!ENA *
SE)`` of the clock gates' CLK to GCLK arcs is left out, because OpenSTA
passes no clock edge through a gate whose scan enable is held at 1 and would
leave every register behind a gate untimed in ``shift``. The session fails
on a library in which any clock gate lacks that condition or another cell
carries it (the kit's sequential libraries hold it four times in each of
their ten gates, and the session's log counts them), and
``check-liberty-selftest``, which CI runs, expects it to fail on a library
without the condition and on one with a single gate without it, and a
register behind a gate to be timed in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``checks``
     - every check below on both levels
   * - ``check-scan-port``, ``check-scan-top``
     - scan shift of the partition alone, and of the top with the
       partition's netlist in all eight instances
   * - ``check-reset``
     - four-state reset simulation of the RTL
   * - ``check-snapshot``
     - snapshot load interval inside the top, in every run of the top-level
       testbench
   * - ``check-clock-tree-port``, ``check-clock-tree-top``
     - insertion delay and skew, the partition from its database, the top
       flat
   * - ``check-targets-port``, ``check-targets-top``
     - hold-buffer share, SLVT share, utilization, Gray buses and clock-path
       slew on each level's database
   * - ``check-flat``
     - setup and hold of the whole block, flat
   * - ``check-ctx-tables``
     - every context of the HEVC and VVC init tables of the RTL against the
       standards' initValues
   * - ``check-selftests``
     - every self-test

``check-scan``, ``check-clock-tree`` and ``check-targets`` run both levels.
The targets that end in ``-port`` need only the partition, so they can run
before the top is finished.

Each level's database defaults to its final one (``6_final.odb`` with
``6_final.spef``) of the flow variant ``base``. ``CHECK_PORT_VARIANT`` and
``CHECK_TOP_VARIANT`` name another variant, for example ``eco`` for the
partition's hold ECO. ``CHECK_PORT_STAGE`` and ``CHECK_TOP_STAGE`` name
another stage, for example ``make check-scan-port CHECK_PORT_STAGE=3_place``.
An earlier stage has no extracted parasitics, so its sessions use the
placement estimate and say so in their ``session`` line. ``CHECK_PORT_ODB``,
``CHECK_PORT_SPEF``, ``CHECK_TOP_ODB`` and ``CHECK_TOP_SPEF`` name any
other file, and an empty SPEF name also selects the estimate. A SPEF that is
named and missing fails the check. Netlists are written from the databases
into ``build/checks/netlists``.

Where a SPEF is read, every driver of a net with loads must be annotated,
apart from tie cells, and every load of a net must lie inside its
parasitics. A net with a load outside them (partly annotated) fails the
check as well.

Note that those far-side loads get no wire delay, and the driver of a
partition output sees only the partition's part of its net. On r65's
databases at FF, ``u_port5``'s ``req_hold`` driver (``output688``) sees
1.95 fF and no wire to the fabric's register, where the top's parasitics
give 23.2 fF and 34.2 ps, and the wire from the top's clock buffer to the
partition's ``clk_core`` pin (17.8 ps) is missing as well. The flat
figures are therefore pessimistic for hold and optimistic for setup on
every path that crosses a partition boundary. On three partition outputs
into the top's fabric and scoreboard (``req_hold``,
``prog_row_upper_port[0]``, ``req_data[1]``) the flat hold slack is 46 to
75 ps below that of the same path timed on the partition views at FF (63 to
103 ps at SS), and the flat setup slack 45 to 90 ps above it at FF (66 to
73 ps at SS). The flat clock tree figures (``check-clock-tree-top``) leave
out the same clock wires.

The flat sessions (``check-clock-tree-top``, ``check-flat``) read these
netlists and one flat SPEF of the block, which ``spef_stitch.py`` joins
from the flow's SPEF of each level by default (see Flat parasitics). With
``CHECK_FLAT_FROM=signoff`` they read instead the final netlist and the
parasitics of each corner that the sign-off command extracted in a whole
run of each level (``layout/final.v`` and ``parasitics/SS.spef`` or
``FF.spef`` under ``build/signoff/wps_port`` and ``build/signoff/wps_top``,
or under ``CHECK_SIGNOFF_OUT``), and the flat SPEF of each corner is joined
from those.

CI runs ``check-reset``, ``check-ctx-tables`` and their self-tests, and
``check-snapshot-selftest``, beside the flow (``check-snapshot`` misses its
bound on one load and stays out of CI as a listed miss), and
``check-scan-port``, ``check-scan-selftest`` (both with
``CHECK_PORT_STAGE=3_place``) and ``check-clock-tree-selftest`` on the placed
partition that it builds, and ``check-spef-stitch-selftest``. The other checks need a routed database and run
outside CI.

Scan shift
----------

``scan_shift.py`` simulates the netlist in Icarus with ``test_mode`` and
``scan_en`` high, all other inputs low, and the scan clock on the clock
ports (``scan_clk`` at the top, ``clk_core`` and ``clk_eng`` for the
partition alone). Cell names of every threshold voltage are mapped to the
kit's RVT models in a run-time copy of the netlist. The kit's sequential
models are not used, because in a zero-delay simulation a register further
down the clock tree than its neighbour would sample that neighbour's new
value. Own models of the scan flop, flop, clock gate and lockup latch
(``cell_models.v``) give every state element a 50 ps clock-to-output delay
instead.

The chains are first traced in the netlist from each ``scan_in`` port
through buffers, inverters, lockup latches and, at the top, through each
partition instance, whose own chain length is traced in the partition's
netlist. The simulation then shifts an independent random pattern into
every chain for the longest traced length plus 200 cycles, and compares
each ``scan_out`` with its input, delayed by the chain's length and
inverted where the chain inverts. An unknown output bit counts as wrong.
Every scan flop must lie on a chain.

The self-test ties the scan enable of one scan flop low in a copy of the
partition's netlist. The chain still traces, so only the simulation can see
the fault, and the self-test expects wrong bits on that chain.

Reset
-----

``reset_x_tb.sv`` starts the RTL with every register unknown and every data
input unknown, with the valid and select inputs low. The engine clocks run
at periods from 1.112 to 10 ns. Every reset is applied at its minimum
length from the specification (64 ``clk_core`` cycles for ``rst_core_n``,
8 engine cycles for each ``rst_eng_n``, 4 ``pclk`` cycles for ``presetn``),
then one register read is made. After that the core reset, each engine
reset and the APB reset are applied alone at the same lengths, and a
register read follows the APB reset. From the end of the first resets to
the end of the run, every 50 ps, the testbench checks these outputs for X
or Z:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - level
     - outputs
   * - wps_top
     - ``parser_ready``, ``apb_pready``, ``apb_pslverr``,
       ``eng<p>_tx_valid``, ``eng<p>_rx_ready``, ``eng<p>_grant``
   * - wps_port (each instance)
     - ``desc_ready``, ``req_valid``, ``req_kind``, ``req_store``,
       ``req_last``, ``req_hold``, ``req_read_valid``, ``prog_row_valid``, ``prog_row_upper``,
       ``prog_count``, ``stat_live``, ``stat_wait_reset``, ``stat_aborted``,
       ``stat_error``, ``stat_idle``, ``eng_tx_valid``, ``eng_rx_ready``,
       ``eng_grant``

Note that a register whose reset is missing is only seen where its unknown
value reaches one of these outputs while the block is idle or during the
register read. A missing reset of a state register whose ``default`` branch
recovers a known state, or of a register reloaded every cycle, is not seen.
The self-test removes the reset of the port's sticky error flag in a copy
of the RTL and expects ``stat_error`` to be reported unknown.

Snapshot load
-------------

The interface specification ("Throughput") bounds a snapshot load at 180
``clk_core`` cycles between two points inside the block, which the
testbench may not observe because sign-off forbids a bench that reaches
inside the design. ``snapshot_load.sh`` therefore builds the top-level
testbench once more under a wrapper, ``snapshot_probe.sv``, which reads the
pins of each ``wps_port`` instance and the slot state of the snapshot store
by hierarchical reference. It runs every entry of the bench's ``plusargs``
in ``design.json`` with the period of ``clk_core`` added, as sign-off does,
and times every snapshot load in clock edges of ``clk_core``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - observed at
   * - slot valid
     - the ``clk_core`` edge at which ``slot_valid`` and ``slot_tag`` of
       slot (``seq`` - 1) mod 8 of ``u_snapshot`` take tag ``seq`` - 1
   * - descriptor held
     - the edge at which the port's ``desc_valid`` and ``desc_ready`` pass
       row ``seq``
   * - port idle
     - the last beat on the port's ``eng_tx`` pins before the ROW header of
       row ``seq``, counted from the last ``clk_core`` edge at or before it
   * - load end
     - the edge at which the port's input register takes the last word of
       the snapshot read from ``rsp_valid``

The interval runs from the latest of the first three events to the load
end. A load is dropped when the port's ``rst_core_n`` is low, or its
``stat_live`` low or ``stat_aborted`` high, at any edge of it, because a
reset or abort ends the load without an outcome to time. A load served while
the slot holds another tag fails the check. The check fails a run whose
testbench does not end with ``BENCH PASS``, a load over the bound, a
missing summary line, a crash and a build error, and it fails when no load
is timed in any run. The worst load of each run is printed with the
pin-to-pin figure that the testbench itself prints. ``+verbose`` on the
probe binary prints every load with its request, first word and last word
counted from the start, and a load over the bound is always printed so.

The self-test grants the snapshot bursts of the fabric only every second
cycle in a copy of the RTL, which stretches a VVC load to 326 cycles, and
expects the check to fail on it.

Clock trees
-----------

The sinks are the clock pins of the registers and the clock pins of the
macros (``wclk`` and ``rclk`` of each FIFO macro, ``clk`` of each SRAM).
Clock-gate pins are not sinks, and their range of arrival is given in a
``note`` line. The ``func`` session names each sink's tree and writes the
list to ``build/checks/clock_tree``. The ``shift`` session, in which
``scan_clk`` drives every tree, reads that list back, so both run in that
order at each corner. The shift session releases ``scan_en`` from its case
analysis, because OpenSTA passes no clock edge through a clock gate whose
scan enable is held at 1 (3,280 of the partition's 4,574 sinks are then
untimed). The arrivals do not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - measured as
   * - insertion delay
     - latest arrival of a rising edge at a sink of the group, with the
       SDC's 5% late derate, from the clock pin of the level
   * - skew
     - largest, over every pair of sinks in the group, of the late arrival
       at one sink less the early arrival at the other, less the
       common-path credit of the pair. The latest late less the earliest
       early arrival, which bounds it from above, and the spread of the
       late arrivals alone are given beside it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - level
     - group
     - limits
   * - wps_port
     - ``clk_eng``
     - insertion 350 ps, skew 80 ps
   * - wps_port
     - ``clk_core``
     - insertion 350 ps (the partition's share of 600 ps), skew 80 ps
   * - wps_top, flat
     - ``clk_core`` in each partition instance
     - insertion 600 ps from the top's clock port in ``func`` (a figure in
       ``shift``), skew 80 ps
   * - wps_top, flat
     - ``clk_core`` over the top and all eight partitions
     - skew 100 ps
   * - wps_top, flat
     - each engine clock in its partition instance
     - skew 80 ps

Both arrivals carry the SDC's 5% derates (0.95 early, 1.05 late). On the
part of the clock path that two sinks share, the late and the early delay
cannot occur together, and the sign-off timer removes that difference from
its checks (clock reconvergence pessimism removal). The check credits it in
the same way. The credit of a pair is the late less the early arrival at
the last pin that the two clock paths share, on the transition that carries
the rising clock edge.

The pairs are not compared one by one. Each sink's late clock path is read
from the timer, and the paths are joined into a tree of pins below the
clock ports. One pass from the sinks upward gives every pin the latest late
and the earliest early arrival of the sinks below it. At a pin with two or
more children the worst pair is the latest late arrival below one child
less the earliest early arrival below another, less the credit of that pin.
The two latest and the two earliest children are enough to find it. The
skew of the group is the largest of these figures. Sinks below different
roots share no path and take no credit. The work grows with the number of
pins in the tree, and the sinks of the pair, their arrivals and their
common pin are given in a ``note`` line.

The credit is defined only where the clock network is a tree. A sink whose
early path takes another route than its late path, a pin reached from two
drivers, a sink without a readable clock path, or a branch pin without a
single transition that carries the rising edge fails the check.

At the top, the partitions' ``clk_core`` sinks take ``scan_clk`` in
``shift``, so their insertion delay is given as a figure there and the
600 ps of ``clk_core`` is judged in ``func`` only. The skew limits apply in
both modes.

The self-test runs the check on the placed partition, which has no tree,
and expects it to miss the ``clk_eng`` limits.

A second self-test, ``check-clock-tree-credit-selftest``, needs the final
partition and runs outside CI. It runs the ``shift`` session at SS with a
tree list of its own, which its input script writes, so that the registers
of two leaf nets of the ``clk_core`` tree form two groups. Both leaf buffers
get a 1 ns wire on their input, which their registers share. The first
group (``shared_delay``) must pass on the credit of that path, and its skew
without the credit must exceed 100 ps. In the second group
(``unbalanced_leaf``) one register also gets a 100 ps wire from the buffer.
That group must still fail, with more than 100 ps of credit taken, that
register named as the late sink and the leaf buffer's output as the common
pin.

Targets
-------

Hold buffers are the instances whose names begin with ``hold``, the name
that ``repair_timing -hold`` gives them. The standard-cell area excludes
macros (the partitions at the top), taps, decaps and fill. SLVT cells are
those of the ``_SL`` library. Utilization is the area of cells, taps and
macros over the core, and is reported without a limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - wps_port
     - wps_top
   * - hold-buffer area over standard-cell area
     - under 8%
     - under 10%
   * - SLVT cells over all standard cells
     - at most 25%
     - at most 25%

The Gray buses are the write and read pointers of both FIFOs, the progress
count and the grant count, from their launch registers to the first stage
of their synchronizers (``u_fifo_down.u_write_sync``,
``u_fifo_down.u_read_sync``, ``u_fifo_up.u_write_sync``,
``u_fifo_up.u_read_sync``, ``u_link.u_progress_sync``,
``u_eng.u_grant_sync``). Each bit is measured against its own capturing
register's clock arrival. Its window runs from its earliest data arrival
less the latest clock arrival to its latest data arrival less the earliest
clock arrival, over rising and falling data. The spread is the width of the
union of the windows of all bits of the bus, against 200 ps, and the spread
of the late arrivals alone is given beside it. The delay runs from the
launch register's clock pin to the first stage's D pin, as
``set_max_delay -ignore_clock_latency`` counts it, against 1,111 ps. Both
are measured in the functional mode only, on the partition.

Clock-path slew is judged where the SDC sets ``set_max_transition
-clock_path``. Every such command is recorded as the SDC is read, and the
smallest value is the limit for every pin of the clock network, rising and
falling. Neither level's SDC sets one, so the check gives the worst slew in
a ``note`` line.

The self-test renames the CTX buffer registers to ``hold`` names and swaps
half of the RVT cells to SLVT in a copy of the final partition database.
It reads the copy with one Gray bit of ``u_fifo_down.u_write_sync`` 1 ns
late and a clock-path limit of 20 ps, and expects the hold share, the SLVT
share, that bus's spread and delay, and the slew to fail while the other
buses pass. The Gray buses need a built tree, so the self-test runs on the
final database.

Flat parasitics
---------------

A net that crosses into a partition has two parts, one in each level's
SPEF. OpenSTA looks up the parasitics of a driver under the highest net
that the driver's net connects to, which for such a net is the top's net,
and it takes the parasitics of one net from one ``D_NET`` only. Read as two
files (the partition's with ``read_spef -path`` for each instance), a
partition output is therefore timed with the pin loads alone and no wire
of either level, and a partition input with the top's wire alone. The
timer reports these nets as partly annotated.

``spef_stitch.py`` writes one SPEF of the top in which the partition's SPEF
is placed in each of ``u_port0`` to ``u_port7``. The partition's names are
renamed under their instance. Every net that crosses a partition pin
becomes one ``D_NET`` under the top's net name, which holds the top's part,
the partition part of each instance pin on the net, both parts' capacitors
and resistors, and the sum of their total capacitances. The two parts meet
at the node of the partition pin (``u_port5:req_hold``), and the subnodes of
the partition's part are numbered on above the top's own.

Coupling capacitors of a joined net that sit at a cell pin inside a
partition are written as ground capacitors at that pin. The timer takes
such a pin for a node of the partition's inner net and would otherwise
drop them, although it grounds every other coupling capacitor of the net.
The flat SPEF is meant for the default coupling treatment and is not read
with ``-keep_capacitive_coupling``.

The stitcher fails with a ``FAIL  spef_stitch`` line on anything that it
cannot place: a boundary net in only one of the two files, an instance that
is missing from the top's name map or is another design, a node without a
name map entry, different units, divider or design flow, a net that runs
through the partition between two ports, an unreadable file and any line
that it does not parse. The flat SPEF is written under
``build/checks/stitch``.

The self-test, ``check-spef-stitch-selftest``, uses a hand-written case of
two partition instances in ``tests/cases/spef_stitch``. The stitched case
must pass and OpenSTA must read it with every driver annotated and with the
wire capacitance of both parts on each boundary net, while the top's SPEF
alone must show partly annotated drivers. Copies of the case without one
boundary net in either file, without one name map entry, with another
design at one instance pin, with another capacitance unit, with one
resistor line cut short and with a net through the partition, a missing
file, and a stitch that leaves out one instance, must each be refused with
their own message.

Flat timing
-----------

``flat_timing.tcl`` runs in OpenSTA with the top's netlist, the partition's
netlist linked into all eight instances, and the flat SPEF. It reads the top's
SDC of one mode (``SIGNOFF_MODE`` set, so that the test inputs are held by
case analysis as in sign-off) and the liberty of one corner in each session.
The top's constraints do not bound the crossings inside the partitions, so
the check adds the partition's own exceptions for every engine clock: a
``set_max_delay -ignore_clock_latency`` of 1,111 ps each way between
``clk_core`` and ``clk_eng_<p>``, and a false path for hold, for the reason
given in the partition's constraints. It reports the worst and total
negative setup and hold slack and writes the five worst paths of each to
``build/checks/flat``.

Every register of an engine clock lies inside a partition, and sign-off's
mean clock arrival leaves the partitions out, so sign-off counts the
budgets of the engine inputs, the engine outputs and the engine clocks'
scan outputs from the clock port. In the flat session the mean includes
the partitions' registers, and the check reports the worst setup and hold
slack of each of these three groups of ports on its own line. These lines
stand in for sign-off's on those ports.

The self-test reads the top's SPEF alone and expects the check to fail
without timing anything, on nets without parasitics inside the partitions
and on partly annotated nets across their pins. It then adds 2 ns to the wire into
the second stage of one synchronizer in ``u_port3``, a ``clk_core`` path,
and 2 ns to the buffer that drives ``eng3_tx_data[0]``, and expects a setup
miss with the first path among the worst and a setup miss on the engine
outputs' line. This part needs a
top that meets timing otherwise, so it can first be seen to work on the
final top.

Context tables
--------------

``ctx_tables.py`` compiles ``wps_ctx_table_hevc`` and ``wps_ctx_table_vvc``
with ``ctx_tables_tb.sv`` in Icarus and reads back every word of both
tables for ``init_type`` 0 to 3. It compares each context slot with
``tests/cases/context_init_values.txt``, which gives for every syntax
element, in slot order, the initValue of each context in ctxInc order for
initTypes 0, 1 and 2, with ``-`` where the initType has none. A slot with
an initValue must have its ``present`` bit set and hold that value. A slot
without one, and every slot past the last context, must have ``present``
low. ``init_type`` 3 must give the initType 2 words. One ``pass`` or
``FAIL`` line is printed for each syntax element, with a ``FAIL`` line for
each context that differs (initType, ctxInc, slot, RTL value and
standard's value), and a ``note`` line gives the totals of each codec. The
table must give exactly 173 HEVC and 378 VVC contexts, and a line that
cannot be read, a simulation that does not finish or a missing word fails
the check. The Context tables chapter gives the source of the values and
the result.

The self-test changes the first HEVC ``split_cu_flag`` initValue of
initType 0 from 139 to 140 in a copy of the RTL and expects exactly that
context to fail while ``cu_transquant_bypass_flag`` passes. It then leaves
one context out of a line in a copy of the table, and gives an RTL folder
without the tables, and expects both runs to fail.
