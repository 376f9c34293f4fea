Specification
=============

Corriedale-WPS feeds the eight reconstruction engines of an HEVC/VVC 8K
decoder, which decode one CTU row each under wavefront parallel processing.
It takes slice and row descriptors from the bitstream parser, deals the rows
round robin to the enabled engines, and lets row r start CTU x only after row
r-1 has finished CTU x+1. Between rows it keeps two kinds of state: the CABAC
contexts captured after a row's first CTU (VVC) or second CTU (HEVC), and the
bottom sample row and mode and motion summary of every 64-pixel column. The
block is built in ASAP7 at 900 MHz (``clk_core`` period 1.111 ns) as one top
level, ``wps_top``, and one hardened partition, ``wps_port``, which is placed
eight times as ``u_port0`` to ``u_port7``.

What is seen at the ports and registers is specified in the interface
specification. This chapter gives the structure, the clocks, the budgets and
the floorplan, with the derivation of each size and margin. Figures measured
in runs are kept in ``runs/`` and in the README, not here.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - level
     - unit
     - function
   * - wps_top
     - ``wps_dispatch``
     - parser interface, slice and row descriptors, sequence numbers, barrier
       rows, round robin over the enabled engines, descriptor channel to each
       port
   * - wps_top
     - ``wps_scoreboard``
     - the row being granted on each port, the x+1 rule, and the grant
       target of each port
   * - wps_top
     - ``wps_snapshot_store``
     - five 256x64 banks holding eight slots of 160 words, slot tags,
       capture writes and load bursts
   * - wps_top
     - ``wps_line_store``
     - twelve 256x64 banks holding 128 columns of 24 words, column reads and
       writes, commit counts, and the read and write holds
   * - wps_top
     - ``wps_port_fabric``
     - request registers above each port, one round-robin arbiter per store,
       and the response pipeline back to the ports
   * - wps_top
     - ``wps_regs``
     - APB registers in ``pclk`` and the handshake that carries each access
       into ``clk_core``
   * - wps_port
     - ``wps_port_queue``
     - descriptor queue of ``QUEUE_DEPTH`` rows
   * - wps_port
     - ``wps_port_seq``
     - core-side row sequencer (ROW, then CTX, then LINE per grant), store
       requests, the CTX buffer ahead of the downstream FIFO, the stepping
       grant register, the upstream message parser
   * - wps_port
     - ``wps_ctx_init``
     - init contexts from the standard's tables and the slice QP, eight
       contexts (one word) per ``clk_core`` cycle
   * - wps_port
     - ``wps_async_fifo`` (two)
     - two-clock FIFO around one 128x64 macro with Gray pointers, one in each
       direction
   * - wps_port
     - ``wps_port_eng``
     - registered engine interface, 64-to-128 and 128-to-64 bit conversion,
       progress Gray counter, grant credits, the engine half of the reset
       handshake

Memories, clock gates, clock muxes and synchronizers are used only through
the wrappers in ``rtl/``: ``wps_sram_256x64`` (fakeram_256x64),
``wps_fifo_ram_128x64`` (fakeregfile_128x64), ``wps_clock_gate``,
``wps_clock_mux``, ``wps_sync`` and ``wps_reset_sync``.

``QUEUE_DEPTH`` is a default of ``wps_port`` and is not overridden by
``wps_top``, because a hardened block is instantiated without overrides. It
is planned at 8 and accepted from 4 to 16. After the first synthesis it is set
to the value that comes nearest 20,000 cells per port.

Data flow
---------

The parser's descriptors enter ``wps_dispatch``, which numbers each row,
decides its context source, capture point and dependency, and passes it to
the queue of one port. The port sends the engine a ROW message, then a CTX
message (a snapshot read from the snapshot store, or init contexts from
``wps_ctx_init``), then one LINE message per column of the row as the grants
allow, each read from the line store. From the engine the port receives one
SNAP message per capturing row, which it writes into the row's slot, and the
row's LINE messages, which it writes into the line store column by column.

The engine's ``progress`` pulses step a Gray counter in the port. The
scoreboard reads every port's count and sets each port's grant target, which
the port turns into ``grant`` pulses. Message formats, lengths and the
descriptor layout are given in the interface specification.

Ordering
--------

The ordering of rows, slots and columns is the block's main job. The rules
below are those of the design as it stands. Their exact outcomes are in the
interface specification under Dispatch and Ordering where requests meet, and
the ordering models check them.

A row whose geometry (first column, width, CTU size) equals that of the row
dealt before it depends on that row. Any other row is a barrier row. It is
dealt only when every earlier row has finished and committed its line data
and every port and store is idle, and it has no upper data. A row of a tile
column of another width therefore never overtakes the rows before it. A row
without upper data (its ``above`` bit is clear), such as the first row of a
slice or picture of the same geometry, still depends on the row before it. It
only loads init contexts and skips its LINE reads.

Progress is a free-running 10-bit count of CTUs finished by each engine, over
all its rows. Each descriptor carries the port's base (the sum of the widths
of its earlier rows) and the base, width and port of the row it depends on, so
the scoreboard needs no counter reset at a row boundary. The scoreboard sets
each port's grant target from synchronized progress alone. The port's
stepping grant register moves toward that target by one step per
``clk_core`` cycle, only forward, and is Gray-coded, so exactly one bit
changes on any edge of the grant bus.

The line store holds every line-store request that carries a hold until the
commit count of the port holding row r-1 covers the column. This applies to
reads, which must return row r-1's data, and to writes, which must land after
row r-1's write of the same column. A held request waits in the line-store
controller, outside the arbiter, so it never blocks another port. The grant
path does not wait for commits.

Row s captures into slot s mod 8 and tags the slot with s when its last word
is written. A load for row s+1 waits in the snapshot-store controller until
the slot carries tag s. Because every row depends on the row before it, row
s+8 cannot capture before row s+1 has loaded.

A port sends its store reads ahead of the upstream writes that it has
queued. A read depends only on the writes whose data it returns, which are
row s's SNAP words for the load of row s+1 and row r-1's LINE words and CTU
commit for a column read of row r. The tag or the hold orders the read after
them in the store controller, also when the reading port made them itself,
so the port needs no order of its own between reads and writes. A snapshot
load therefore does not wait for the port's own LINE writes.

Each store performs one access per ``clk_core`` cycle and arbitrates word by
word among the ports, so no burst holds a store. A port asks for a read burst
only when it has room for the whole message in its CTX buffer and downstream
FIFO, and has at most one read outstanding.

A reset of one domain clears only that domain. After an engine reset the
engine side drops ``LIVE`` and keeps its progress count. The core side stops
reading the count, ends the port's requests and held reads, clears its FIFO
pointers and acknowledges. The engine side then clears its pointers and its
count and raises ``LIVE`` again, so both FIFOs are empty and the published
count never jumps. After a core reset or a flush each engine side holds
``tx_valid``, ``rx_ready`` and ``grant`` low until its own engine reset has
been applied.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - SDC clock
     - source
     - period
     - sinks
   * - ``clk_core``
     - top port ``clk_core``, 900 MHz from the SoC clock controller
     - 1.111 ns
     - top level and the core side of every port
   * - ``clk_eng_0`` to ``clk_eng_7``
     - top ports ``clk_eng[7:0]`` from the engine cluster's dividers, and
       the partition pin ``clk_eng`` (SDC clock ``clk_eng``)
     - 1.111 ns (100 to 900 MHz in use)
     - engine side of port p
   * - ``pclk``
     - top port ``pclk``
     - 10 ns
     - ``wps_regs``
   * - ``scan_clk``
     - top port ``scan_clk``
     - 10 ns
     - every register in shift mode

Every clock is asynchronous to every other. Each engine clock is constrained
at its fastest rate, because the engine cluster may run it anywhere from 100
to 900 MHz.

The constraints have two modes. In ``func`` the ten functional clocks run and
``test_mode`` and ``scan_en`` are held low. In ``shift`` ``test_mode`` and
``scan_en`` are high and ``scan_clk`` is the only clock. One
``wps_clock_mux`` sits at the root of each functional clock at the top (ten
in all), selected by ``test_mode``, so each partition receives either the
functional clocks or ``scan_clk`` on its ``clk_core`` and ``clk_eng`` pins.
The partition's own shift mode defines ``scan_clk`` on both pins.

Each engine clock's tree is built inside its partition and reaches the port
flops within 350 ps of the partition pin. ``clk_core`` reaches the port flops
within 600 ps of the top pin, through the test mux, the top's tree and the
partition's tree. Because the partition is hardened once, its own
``clk_core`` tree gets the same 350 ps as ``clk_eng``, which leaves 250 ps
for the top to reach the eight partition pins. Skew is 80 ps within a port
and 100 ps for ``clk_core`` across both levels, so the top reaches the eight
pins within 20 ps of each other and balances its own registers to the
partition's insertion delay as its abstract gives it. The top's flow routes
the upper levels of that branch (the partition trunk, ``clknet_ports*``)
alone on M6 and M7 at its tree stage and puts the route back after every
repair of the global-route stage, whose repairs leave the trunk's cells and
nets alone; a balance chain goes at the trunk's root only. The tree stage
balances on the placement estimate and the global-route stage again on its
own parasitics, where it counts the partitions' registers 40 ps later
(``WPS_GRT_LATENCY_OFFSET``): that much did the partition pins' arrival,
less the top registers', grow from global route to the routed and
extracted layout in r72, since the trunk's M6 wires pick up coupling from
the M5 wires beneath them that the estimate leaves out.

Both trees of a partition are built to one latency target. After the tree
builder has run, every branch whose latest leaf falls short of the latest
``clk_core`` leaf by a whole buffer delay gets a chain of the tree's own
buffer ahead of it, gated branches and the engine clock's root included,
and a branch still short by most of a smaller buffer's delay gets up to
two of those ahead of its tree buffer. A chain ahead of a single load
stands at that load, so that the tree's own buffer still drives the long
wire and the chain a short one; placed at the driver instead, the smaller
buffers drove up to 33 um of wire and came out up to 30 ps longer routed
than at the tree stage (r72).
In shift mode, where ``scan_clk`` reaches both pins of a partition at the
same time, the partition's registers then see one arrival, and the top has
only its pins to balance.

Every register is a scan flop with a synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset. The scan flop has only a QN output, so
chains invert. Clock gates are ``wps_clock_gate`` instances whose scan enable
is ``scan_en``. Each chain stays on one clock tree and runs from a top-level
``scan_in`` port to a ``scan_out`` port without passing between levels. In a
partition the chains are stitched again once the tree is built, leaf by
leaf, so that a scan hop passes between two leaves only once for each leaf.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - top ports
     - chain
     - clock tree
   * - ``scan_in[0]`` to ``scan_in[2]``
     - top chains 0 to 2
     - ``clk_core``
   * - ``scan_in[3]``
     - top chain 3
     - ``pclk``
   * - ``scan_in[4+4p]``, ``scan_in[5+4p]``
     - chains 0 and 1 of port p
     - ``clk_core``
   * - ``scan_in[6+4p]``, ``scan_in[7+4p]``
     - chains 2 and 3 of port p
     - ``clk_eng`` of port p

``scan_out`` is numbered as ``scan_in``. In shift mode one test clock drives
trees that were built separately for functional mode. Hold debt therefore
appears where a chain or a scan path meets a macro pin, and it is paid from
the hold-buffer budget of each level.

Resets
------

Each domain has its own reset: ``rst_core_n``, ``rst_eng_n[7:0]`` and
``presetn``. Each is asynchronous at its pin and synchronized in its own
domain by ``wps_reset_sync`` (two stages) followed by one distribution stage.
What each reset clears when applied alone, and the flush procedure, are given
in the interface specification under Resets. No port accepts a transfer while
the logic behind it is in reset. Every register resets synchronously, so a
clock must run while its reset is applied.

The minimum lengths are derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum
     - derivation
   * - ``rst_core_n``
     - 64 ``clk_core`` (71 ns)
     - The core side is held after 3 ``clk_core`` cycles (two synchronizer
       stages and one distribution stage). Each engine side must then see the
       reset status, because the engine may be in the middle of a message. At
       the slowest engine clock (100 MHz) the status takes up to 3 engine
       cycles to pass its synchronizer and must be seen for one more, which is
       40 ns. 3.3 ns and 40 ns come to 39 ``clk_core`` cycles, and 64 leaves
       margin.
   * - ``rst_eng_n[p]``
     - 8 ``clk_eng[p]``
     - Two synchronizer stages and one distribution stage take 3 cycles, and
       a metastable first stage adds one, so 8 leaves margin. The rest of the
       recovery is the
       ``LIVE`` handshake, in which each step waits for a level and needs no
       length.
   * - ``presetn``
     - 4 ``pclk`` (40 ns)
     - Two synchronizer stages and one distribution stage take 3 cycles, and
       the reset must be seen for one more. An APB access that meets it
       resumes through the register handshake.
   * - ``FLUSH``
     - 64 ``clk_core``
     - It drives the same logic as ``rst_core_n`` apart from the registers,
       and every engine side must see it.

Crossings
---------

Every crossing between ``clk_core`` and an engine clock lies inside
``wps_port``. The top's only crossing is the register handshake between
``pclk`` and ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 30 24

   * - signal
     - direction
     - scheme
     - place
   * - downstream FIFO write pointer, read pointer
     - ``clk_core`` to ``clk_eng``, and back
     - 8-bit Gray pointers, two-flop synchronizers
     - ``wps_async_fifo``
   * - upstream FIFO write pointer, read pointer
     - ``clk_eng`` to ``clk_core``, and back
     - 8-bit Gray pointers, two-flop synchronizers
     - ``wps_async_fifo``
   * - progress count
     - ``clk_eng`` to ``clk_core``
     - 10-bit Gray counter, two-flop synchronizer
     - ``wps_port_eng``, ``wps_port_seq``
   * - grant count
     - ``clk_core`` to ``clk_eng``
     - 10-bit Gray stepping register, two-flop synchronizer
     - ``wps_port_seq``, ``wps_port_eng``
   * - ``LIVE``, acknowledge, core reset status
     - both ways
     - single levels, two-flop synchronizers
     - ``wps_port``
   * - register access
     - ``pclk`` to ``clk_core``, and back
     - request and acknowledge levels, data held stable while the request is
       high
     - ``wps_regs``
   * - ``rst_core_n``, ``rst_eng_n``, ``presetn``
     - pin to own domain
     - ``wps_reset_sync``
     - top, and ``wps_port`` for ``rst_eng_n``

Every crossing has ``set_max_delay -ignore_clock_latency`` of 1.111 ns (one
period of ``clk_core`` and of the fastest engine clock) and a false path for
hold. The bits of each Gray bus also arrive within 200 ps of each other, which
the project's own script measures on the routed design. The partition's flow
keeps each bus together for that: after global placement the bus's source
registers and first synchroniser stages are placed in one block, after the
tree is built each side of the bus is moved onto the leaf that carries most
of it, and every first stage gets a path of its own from its source register
with the same hold cell on every bit of the bus (the buses are listed once,
``WPS_GRAY_BUSES`` in the partition's flow settings).

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, 35 ps of setup
uncertainty and a 10% derate on the typical-only memory views. Hold is closed
at SS and FF with 10 ps. Both memories have only a typical timing view
(fakeram_256x64 reads in 218 ps from its clock), so every figure below that
includes a memory access is an estimate.

Snapshot load
~~~~~~~~~~~~~

The load bound runs from the later of two events, the slot holding the tag
of the row dealt just before and the consumer port becoming idle with the
row's descriptor, to the cycle in which the port accepts the last word. It is
180 ``clk_core`` cycles. A VVC snapshot is 160 words at one word per cycle,
which leaves 20 cycles for the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - stage
     - cycles
     - level
   * - port read request register (``req_read_``)
     - 1
     - wps_port
   * - fabric register above the port
     - 1
     - wps_top
   * - arbiter and snapshot-store controller (tag check)
     - 1
     - wps_top
   * - bank read (estimate)
     - 1
     - wps_top
   * - bank output register beside the bank
     - 1
     - wps_top
   * - centre mux register
     - 1
     - wps_top
   * - broadcast register of the half
     - 1
     - wps_top
   * - port input register (``rsp_``)
     - 1
     - wps_port
   * - write into the CTX buffer (word accepted)
     - 1
     - wps_port
   * - first word to last word
     - 159
     -
   * - total
     - 168
     -

When the slot is tagged after the port became idle, the request is already
waiting in the controller and the first two stages drop out. Either way 12
cycles remain within the bound.

The port sends the read on a channel of its own (``req_read_``), which the
fabric takes in the cycle in which it is valid, so the read waits for none of
the port's writes and for no line-store traffic. The snapshot arbiter serves
read bursts ahead of writes, and two loads never meet, because the load of
row s+1 waits for the capture of row s. The table therefore holds under any
traffic on either store.

The store returns words without back pressure, so the port reserves room for
the whole message before it asks. A VVC snapshot CTX message is 81 beats, 162
words with its header, and the ROW message before it adds 2. The downstream
FIFO holds 128 words, which falls short by 36, so the CTX buffer ahead of the
FIFO holds 40 words. With the FIFO empty at the start, because the engine has
taken every message of the port's earlier rows, buffer and FIFO hold 168
words and accept the whole message without waiting for the engine. The
engine clock therefore only sets when the engine drains the FIFO, which lies
outside the bound, and the bound holds at every engine clock down to 100 MHz.
At 600 MHz the engine would need about 240 ``clk_core`` cycles to take 160
words at 64 bits per engine cycle, and at 150 MHz 162 words would not even
fit the FIFO, which is why the bound ends at the port.

Loads never overlap one another, because each load waits for the previous
row's capture, and a row captures only after its own CTX message has
arrived. The bound assumes that no capture of an earlier row shares the
snapshot store during the load.

Progress to grant
~~~~~~~~~~~~~~~~~

The bound runs from the ``clk_eng`` edge at which the port's input register
takes ``progress`` to the ``grant`` pulse of the next row's engine, when no
other request contends. It is 6 ``clk_core`` plus 5 ``clk_eng`` cycles, which
is 11 periods or 12,222 ps with every clock at 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 56 16 14 14

   * - stage
     - clock
     - cycles
     - worst
   * - progress Gray counter
     - ``clk_eng``
     - 1
     - 1
   * - two-flop synchronizer in the port
     - ``clk_core``
     - 2
     - 3
   * - Gray to binary, ``prog_count`` output register
     - ``clk_core``
     - 1
     - 1
   * - scoreboard compare, grant target register
     - ``clk_core``
     - 1
     - 1
   * - stepping Gray grant register in the next row's port
     - ``clk_core``
     - 1
     - 1
   * - two-flop synchronizer on the engine side
     - ``clk_eng``
     - 2
     - 3
   * - Gray to binary, credit register driving ``grant``
     - ``clk_eng``
     - 1
     - 1
   * - total (``clk_core`` + ``clk_eng``)
     -
     - 5 + 4
     - 6 + 5

The worst case, with both synchronizers taking an extra cycle, equals the
bound, so no stage may be added on this path. ``prog_`` and ``grant_`` run
straight between the ports' boundary registers and the scoreboard with no
top-level register. When one progress step releases two credits (the last
CTU of a row, or a row granted in full), the second follows one cycle later.

Full-width paths
~~~~~~~~~~~~~~~~

The row of ports is about 451 um wide. Its wide paths are
registered so that no path crosses more than the distance from an outer port
or bank to the centre.

.. list-table::
   :header-rows: 1
   :widths: 34 34 14 18

   * - from
     - to
     - wire
     - logic
   * - port request register
     - fabric register above the port
     - short
     -
   * - fabric register
     - arbiter at the centre
     - up to 230 um
     - 8:1 select
   * - arbiter register
     - bank pins (estimate)
     - up to 230 um
     -
   * - bank output register
     - centre mux register
     - up to 230 um
     - 12:1 select
   * - centre mux register
     - broadcast register of each half
     - about 115 um
     -
   * - broadcast register
     - port input register
     - about 115 um
     -
   * - port ``prog_`` registers
     - scoreboard grant target register
     - up to 230 um
     - compare
   * - scoreboard grant target register
     - port stepping grant register
     - up to 230 um
     - step
   * - dispatcher register
     - port descriptor queue
     - up to 300 um
     - fanout 8

The scoreboard sits at the centre of the die width. Its compare of eight
progress counts must fit one ``clk_core`` cycle with up to 230 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1,111
   * - setup uncertainty
     - -35
   * - ``clk_core`` skew across both levels
     - -100
   * - clock to output and setup of the two registers (allowance)
     - -100
   * - left for wire and logic
     - 876
   * - after 5% OCV on the data path
     - 834
   * - 230 um of buffered M6 (11.9 ohm and 0.18 fF per um in the kit's RC)
     - about -150
   * - left for the compare
     - about 680

About 680 ps holds roughly twelve gate levels at the slow corner, which is a
10-bit add, a compare and a select. The scoreboard therefore keeps the
per-row offsets registered when a row starts, so that each cycle needs only
one add against the live progress count.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers.
Every engine, parser and APB signal is registered on both sides of the
boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside
     - note
   * - ``eng<p>_*``
     - 450 ps in and out
     - registered inside ``wps_port``, because the engines abut the block
   * - ``parser_*``
     - 550 ps in and out
     - registered in ``wps_dispatch``
   * - ``apb_*``
     - 5 ns in and out
     - against ``pclk``, registered in ``wps_regs``

The partition is timed alone with the following budgets at its core-side
and engine pins. Its outputs all come from registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - partition pins
     - outside
     - what the top does in that time
   * - ``eng_*``
     - 500 ps
     - the engine's 450 ps and the top's port buffer and short wire
   * - ``prog_*`` (out)
     - 850 ps
     - up to 230 um of wire and the scoreboard compare, which together take
       about 830 ps of the budget above
   * - ``grant_count`` (in)
     - 400 ps
     - scoreboard register and up to 230 um of wire
   * - ``desc_*``, ``req_*``, ``rsp_*``, ``cfg_*``, ``stat_*``
     - 400 ps
     - the registers of the dispatcher, the fabric and the status path

Floorplan
---------

The top is 1.8 times as wide as it is tall. The eight partitions stand side
by side along the south edge, ``u_port0`` at the west and ``u_port7`` at the
east, with their engine pins on the south edge. A band of top logic lies
above them, and the seventeen 256x64 banks form one row along the north
edge. Outlines are on the ASAP7 placement grid, a row height of 0.27 um and a
site width of 0.054 um.

Engine port partition
~~~~~~~~~~~~~~~~~~~~~

The partition starts at 54% utilization, counted at the floorplan as the
area of the standard cells (after the scan swap, with taps and tie cells)
and of the two FIFO macros over the core area. The two FIFO macros
(fakeregfile_128x64, 8.36 x 33.6 um) sit against the west and east core edges
at mid height, the upstream FIFO MY at the west and the downstream FIFO R0 at
the east, so that their pins face each other across the middle. The rows
stop 1.08 um short of each macro on its side that faces logic and 0.54 um
above and below it, so that no cell is placed against its pins.
Engine-side logic lies to the south and core-side logic to the north.

Widths are on a 0.432 um grid, the smallest pitch that is a whole number of
both sites (8 x 0.054 um) and M5 tracks (9 x 0.048 um). Heights are an even
number of rows of 0.27 um, so that the rails of a partition placed on the
top's rows match the top's. The north and south pins, which are on M5, then
fall on the top's M5 tracks wherever a partition is placed on the same grid.

The cell area is that of the synthesized netlist with ``QUEUE_DEPTH`` 4,
measured at the floorplan after the scan swap. The width is kept at 105
sites of 0.432 um, because the top's width is set by the row of eight
partitions, and the height is solved for 54%. The well taps grow with the
height, at about 2.5 a row of 0.0292 um2 each, or 0.27 um2 per um of core
height.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - quantity
     - arithmetic
     - value
   * - scan flops (SDFH)
     - 4,570 cells
     - 1,665.8 um2
   * - other standard cells
     - 16,225 cells, tie cells included
     - 1,489.9 um2
   * - standard cells
     - 20,795 cells, 0.152 um2 a cell
     - 3,155.7 um2
   * - two FIFO macros
     - 2 x 8.36 x 33.6
     - 561.8 um2
   * - core width
     - 105 x 0.432
     - 45.36 um
   * - core height needed
     - (3,155.7 + 561.8) / (0.54 x 45.36 - 0.27)
     - 153.5 um
   * - core height
     - 568 rows x 0.27
     - 153.36 um
   * - core margin
     - 0.432 um (8 sites) east and west, 0.54 um (2 rows) north and south
     -
   * - die
     - 107 x 0.432 by 572 rows
     - 46.224 x 154.44 um
   * - utilization at the floorplan
     - (3,155.7 + 561.8 + 41.5 of taps) / (45.36 x 153.36)
     - 54.0%

The standard cells and taps then fill 3,197.2 / (6,956.4 - 654.7) = 50.7%
of the core that the macros and their halos (2 x 9.44 x 34.68 um) leave
free. The layout
check holds the utilization at the floorplan to 54% within one point either
side (53% to 55%), which allows about 460 cells of change before the outline
must be derived again. Each macro's lower edge is on a 2.16 um grid (8 rows
and 45 M4 tracks), so that its M4 pins meet the tracks. Both lie from 60.48
to 94.08 um, centred 0.06 um above the core's middle. Between the two halos
a column of 26.48 um is left for the FIFOs' pointer and synchronizer logic.

The south edge carries 264 pins (the engine interface, ``clk_eng`` and
``rst_eng_n``) and the north edge 408 (descriptor, write and read
requests, response, progress, grant, configuration, status, ``clk_core``,
``rst_core_n`` and test). At one pin per two M5 tracks (0.096 um) the north
edge needs 39.2 um of its 46.2 um. The partition routes on M1 to M6.

Top level
~~~~~~~~~

The top's width is the row of partitions with its channels. Its height is a
stack from south to north: the partitions, the band of top logic and the
SRAM row, with a core margin of 2.16 um on every side and 2.16 um more
between the core edge and the partitions and the banks.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - quantity
     - arithmetic
     - value
   * - channel between partitions
     - 27 x 0.432 (at most 12 um)
     - 11.664 um
   * - row of partitions
     - 8 x 46.224 + 7 x 11.664
     - 451.44 um
   * - die width
     - 451.44 + 2 x (2.16 + 2.16)
     - 460.08 um
   * - partitions
     - y from 2.16 + 2.16
     - 4.32 to 158.76 um
   * - band of top logic
     - 211.68 - 158.76 (see below)
     - 52.92 um
   * - SRAM row
     - 42 um banks, lower edge on the 2.16 um grid (98 x 2.16)
     - 211.68 to 253.68 um
   * - core
     - 2.16 to 253.80, the first whole row above the banks (932 rows)
     - 455.76 x 251.64 um
   * - die height
     - 253.80 + 2.16, 948 rows
     - 255.96 um
   * - width over height
     - 460.08 / 255.96
     - 1.80
   * - partition p
     - origin (4.32 + 57.888 p, 4.32), R0
     -

The band sets the height. Every signal between the west and east halves
crosses the die's centre line in the band or over the SRAM row, because the
partitions take M1 to M6 and the top's M7 runs north to south. On the
previous top placement 1,798 nets crossed the centre line. The band of
52.92 um has 1,102 M4 tracks and about 710 M6 tracks between the supply
straps, and the SRAM row adds about 560 M6 tracks over the banks, 2,370 in
all, so the cut is about three quarters full (an estimate until global
routing). Reaching a width of twice the height would leave a band of about
27 um and half the tracks, so the band is kept and the top is 1.80 times as
wide as it is tall.

The top starts at 64% utilization: its own standard cells and taps (about
3,950 um2 on the previous run), the eight partitions (57,110.6 um2) and the
seventeen banks (11,938.1 um2) over the core's 114,687 um2. The layout
check holds this to 64% within one point either side.

Coordinates are from the die's south-west corner. The partitions' rows
continue the top's rows, an even number of rows above the core's edge, so
their rails and pins lie on the top's rows and tracks. Each engine's pins at
the top lie directly below the matching partition pins, 4.32 um away.

The seventeen banks (fakeram_256x64, 16.72 x 42 um, pins on one long side)
stand in one row in facing pairs. In each pair the west bank is MY and the
east bank R0, so both pin sides face a shared channel of 12.96 um, which
holds the bank output registers. The back sides of neighbouring pairs are
2.16 um apart. From the west, three pairs of line-store banks, one pair of
snapshot banks and snapshot bank 2 alone (MY, pins facing east) fill the
west side. From the east, three pairs of line-store banks and the pair of
snapshot banks 3 and 4 fill the east side.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - width (um)
   * - 17 banks, 17 x 16.72
     - 284.24
   * - 8 pair channels, 8 x 12.96
     - 103.68
   * - 7 joints between pairs, 7 x 2.16
     - 15.12
   * - total of banks and channels
     - 403.04
   * - centre gap, 451.44 - 403.04
     - 48.40, from 215.28 to 263.68

The centre gap holds ``wps_dispatch``, ``wps_regs`` and the pins of
snapshot bank 2. The parser, APB, ``clk_core``, ``pclk``, ``scan_clk``,
resets other than the engines', ``test_mode`` and ``scan_en`` are on the
north edge within 40 um of the centre, above the gap, and ``scan_in`` and
``scan_out`` anywhere along it. The top routes to M7, and signals may cross
the banks on M5 to M7 between the supply straps.

The band above the partitions holds the fabric's registers above each
partition and, at the centre, the scoreboard, the arbiters and the store
controllers. The channels between partitions are open to placement as
well.

Pin order
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - south
     - engine 0 to 7 from west to east, as the engine cluster's pin order
       requires, each with its ``eng<p>_*``, ``clk_eng[p]`` and
       ``rst_eng_n[p]`` inside the span of ``u_port<p>``
   * - north
     - parser, APB, ``clk_core``, ``pclk``, ``scan_clk``, ``rst_core_n``,
       ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east, west
     - none

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - level
     - layers
     - use
   * - wps_port
     - M1, M2
     - rails along the standard-cell rows
   * - wps_port
     - M5, M6
     - straps over the whole partition, with the supply pins on M6 and the
       M5 straps meeting the FIFO macros' M4 supply pins
   * - wps_top
     - M1, M2, M5, M6
     - rails and straps in the top's own rows as in the partition, and M5
       straps over each bank that meet its M4 supply pins
   * - wps_top
     - M7
     - straps over the whole die, meeting the partitions' M6 pins and the
       banks' grids
   * - wps_top
     - M8, M9
     - mesh, with the supply pins on M9

The IR-drop limit of 3% per rail is shared between the levels because their
drops add. The partition takes 1% (7 mV of the 0.70 V typical supply) from
its M6 pins to its cells. The top takes 2% (14 mV) from its M9 pins to its
own cells, the banks and the partitions' M6 pins. The top takes the larger
share because its grid carries the current of all eight partitions and
seventeen banks. Macro power is taken as 3 mW per 256x64 bank (51 mW in
all) and 2 mW per FIFO macro (4 mW per partition). These are assumed values
for memories with only a typical view, so the power and drop figures that
rest on them are estimates.

RTL freeze
----------

The RTL is frozen at commit ``fb59cce``, the last commit that changed
``rtl/``. A later change to the RTL needs a reason from a report, a review or
a failing test, and its commit gives that reason. The outlines derived under
"Floorplan" are frozen with it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - die
     - core
   * - wps_port
     - 46.224 x 154.44 um
     - 45.36 x 153.36 um, inset 0.432 um east and west and 0.54 um north and
       south
   * - wps_top
     - 460.08 x 255.96 um
     - 455.76 x 251.64 um, inset 2.16 um on every side

From the freeze on, CI also runs the coverage check at both levels.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change and reason
   * - ``d214f0d``
     - 203 entries of the VVC context init table corrected
       (``sao_merge_left_flag`` initType 0, ``lfnst_idx``, ``run_copy_flag``
       and ``abs_level_gtx_flag``). The reason is the entry-by-entry
       comparison of ``check-ctx-tables``, which failed on these entries.
   * - ``d468641``
     - The port's request register (``wps_port_request``) takes a store
       read ahead of the port's own queued upstream writes. The reason is
       ``check-snapshot``, which timed a snapshot load in ``engines`` at 192
       cycles against the bound of 180, its read waiting behind the port's
       LINE writes. Only ``wps_port`` changes, and its pins stay the same.
   * - ``690361f``
     - The dispatcher drives each port's ``cfg_enable`` from the mask taken
       at barrier rows, a barrier row and ``STATUS.IDLE`` wait until every
       port's progress has reached the end of its rows, a snapshot slot's
       tag lapses 256 rows after it, and each partition sends its store
       reads on a channel of its own (``req_read_``, 47 more pins). The
       reasons are the bench tests ``enable_mask``, ``barrier_progress``,
       ``seq_wrap`` and ``line_busy``, which failed on the RTL before it.
       Both levels change.
