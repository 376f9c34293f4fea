Interface
=========

Corriedale-WPS takes slice and row descriptors from the bitstream parser, deals
CTU rows to eight reconstruction engines under wavefront parallel processing,
and keeps the CABAC context snapshots and above-row line data that pass from
one row to the next. This chapter gives what is seen at the ports and
registers of ``wps_top`` and at the boundary of the engine port partition
``wps_port``. Every number that a testbench needs is stated here once.

Normal operation
----------------

Software writes the engine enable mask, then the parser sends a slice
descriptor followed by the row descriptors of that slice, in decoding order.
The dispatcher numbers every row with a sequence number ``seq`` (rows dealt
since reset or flush, 16 bits, wrapping) and deals the rows round robin to
the enabled engines, engine 0 first after reset or flush.

For each row the engine's port sends a ROW message, then a CTX message with
the starting contexts, then, if the row has upper data, one LINE message per
64-pixel column of the row in column order. The engine decodes CTU x of the
row once it has received a grant credit for it, and returns the row's bottom
line data in upstream LINE messages, one per column, and, after its first CTU
(VVC) or second CTU (HEVC), a SNAP message with its context state. It pulses
``eng<p>_progress`` once for every CTU that it has finished.

Row r may start CTU x when row r-1 has finished CTU min(x+1, width-1). The
block issues grant credits on ``eng<p>_grant`` accordingly, one pulse per
CTU, counted over all rows that the engine receives.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_eng[7:0]``
     - in
     -
     - engine clocks, 100 to 900 MHz each, asynchronous to each other and to ``clk_core``
   * - ``rst_eng_n[7:0]``
     - in
     - async
     - engine resets, active low
   * - ``pclk``, ``presetn``
     - in
     -
     - register interface clock (100 MHz) and its reset
   * - ``scan_clk``
     - in
     -
     - test clock, replaces every clock while ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - selects ``scan_clk`` at the root of every clock; low in functional operation
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable; low in functional operation
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - ``scan_clk``
     - scan chains; chains 0 to 3 are the top's own, chain 4+4p+k is chain k of engine port p
   * - ``parser_data[31:0]``, ``parser_valid``, ``parser_ready``
     - in, in, out
     - ``clk_core``
     - descriptor words, valid/ready
   * - ``apb_*``
     - 
     - ``pclk``
     - APB register interface (``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``)
   * - ``eng<p>_tx_data[127:0]``, ``eng<p>_tx_valid``, ``eng<p>_tx_ready``
     - out, out, in
     - ``clk_eng[p]``
     - messages to engine p, valid/ready
   * - ``eng<p>_rx_data[127:0]``, ``eng<p>_rx_valid``, ``eng<p>_rx_ready``
     - in, in, out
     - ``clk_eng[p]``
     - messages from engine p, valid/ready
   * - ``eng<p>_progress``
     - in
     - ``clk_eng[p]``
     - one-cycle pulse for each CTU that engine p has finished
   * - ``eng<p>_grant``
     - out
     - ``clk_eng[p]``
     - one-cycle pulse for each CTU that engine p may start

A transfer on a valid/ready interface takes place on a rising clock edge at
which both are high. Once raised, valid stays high with unchanged data until
the transfer, except that a reset of the sending side withdraws it (an
engine side that sees a core reset drops ``eng<p>_tx_valid`` at once). Ready
may rise and fall freely.

The beats of one message can be separated by any number of cycles. The
header of a snapshot CTX message can leave before the slot is tagged, and the
header of a LINE message before the upper row has committed the CTU that
covers its column. The payload follows when the read returns.

Parser descriptors
------------------

Each descriptor is one 32-bit word. Bits not listed are ignored.

.. list-table:: Slice descriptor (type 1)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:28
     - type
     - 1
   * - 27
     - ``vvc``
     - 0 HEVC, 1 VVC
   * - 26
     - ``ctu128``
     - 128x128 CTUs (VVC only; a CTU then covers two 64-pixel columns)
   * - 25:24
     - ``init_type``
     - CABAC initialization type 0 to 2, as the standard derives it from the slice type and ``cabac_init_flag``
   * - 21:16
     - ``slice_qp``
     - SliceQpY, 0 to 51 (HEVC) or 0 to 63 (VVC)

.. list-table:: Row descriptor (type 2)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:28
     - type
     - 2
   * - 27
     - ``above``
     - the CTU above the row's first CTU is in the same slice and tile
   * - 26
     - ``above_right``
     - the CTU above the row's second CTU is in the same slice and tile
   * - 25:19
     - ``first_col``
     - first 64-pixel column of the row, 0 to 127 (even for 128x128 CTUs)
   * - 18:11
     - ``width``
     - CTUs in the row, 1 to 128 (1 to 64 for 128x128 CTUs)
   * - 10:3
     - ``row_y``
     - CTU row number in the picture

A row descriptor takes the codec, CTU size, initialization type and QP of the
last slice descriptor (all zero after reset or flush). A word of any other
type, a row of width 0, or a row that runs past column 127 is dropped and
sets ``DESC_ERROR``. ``ctu128`` is read only in VVC, and a 128x128 row with
an odd ``first_col`` also counts as running past its columns.

Dispatch
--------

The row's geometry is its first column, width and CTU size. A row whose
geometry equals that of the row dealt before it depends on that row. Any
other row, and the first row after reset or flush, is a barrier row: it is
dealt only when every earlier row has finished and committed its line data
and every port and store is idle, and it depends on no row. A barrier row
never has upper data, because upper data exists only inside one tile column,
so the dispatcher clears ``above`` and ``above_right`` for it.

The dispatcher derives the context source and the capture point of each row
from the availability rule of the standard:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - codec
     - loads a snapshot when
     - captures a snapshot
     - has no upper data when
   * - HEVC
     - ``above_right`` and ``width`` is 2 or more
     - after CTU 1, if ``width`` is 2 or more
     - ``above`` is 0
   * - VVC
     - ``above``
     - after CTU 0
     - ``above`` is 0

A row with no upper data receives no LINE messages. A row that does not load
a snapshot receives init contexts.

Rows go round robin to the eligible engines: those whose ``ENABLE`` bit is
set and whose port is not aborted. The ``ENABLE`` mask is taken at each
barrier row and kept until the next, so a write to ``ENABLE`` takes effect at
the next barrier row, while ``ABORTED`` acts at once. An engine whose bit is
cleared still receives and finishes the rows already dealt to it, with their
progress pulses, and is dropped at that barrier row's deal. A row dealt to a port
whose engine side is not yet open waits there until it opens. Software
therefore enables an engine only once its ``LIVE`` bit is set, and after a
core reset or flush applies every enabled engine's reset before the first
descriptor. With no eligible engine the dispatcher holds ``parser_ready``
low, after taking at most two more words. The dispatcher deals at most one row every two
``clk_core`` cycles and takes one parser word per cycle.

Engine messages
---------------

Messages are sequences of 128-bit beats. The first beat is a header, and the
payload follows in 64-bit words, two per beat, the lower-numbered word in
bits 63:0.

.. list-table:: Header beat, common fields
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``type``
     - 01h ROW, 02h CTX, 03h LINE (to the engine); 11h SNAP, 13h LINE (from the engine)
   * - 15:8
     - ``beats``
     - payload beats that follow the header
   * - 31:16
     - ``seq``
     - sequence number of the row

.. list-table:: Type-specific header fields
   :header-rows: 1
   :widths: 12 15 20 53

   * - type
     - bits
     - field
     - meaning
   * - ROW
     - 32
     - ``vvc``
     - as in the slice descriptor
   * - ROW
     - 33
     - ``ctu128``
     - 1 for a VVC row of 128x128 CTUs, else 0
   * - ROW
     - 40:34
     - ``first_col``
     - as in the row descriptor
   * - ROW
     - 48:41
     - ``width``
     - as in the row descriptor
   * - ROW
     - 56:49
     - ``row_y``
     - as in the row descriptor
   * - ROW
     - 62:57
     - ``slice_qp``
     - as in the slice descriptor
   * - ROW
     - 64:63
     - ``init_type``
     - as in the slice descriptor
   * - ROW
     - 65
     - ``ctx_snapshot``
     - the CTX message comes from a snapshot
   * - ROW
     - 66
     - ``capture``
     - the engine must send a SNAP message for this row
   * - ROW
     - 67
     - ``no_upper``
     - no LINE message follows for this row
   * - CTX
     - 32
     - ``source``
     - 1 snapshot, 0 init
   * - LINE
     - 38:32
     - ``column``
     - 64-pixel column, 0 to 127
   * - LINE from the engine
     - 40
     - ``ctu_final``
     - last LINE message of its CTU

Header bits not listed are zero in messages to the engine and ignored in
messages from it.

.. list-table:: Payload lengths
   :header-rows: 1
   :widths: 30 20 50

   * - message
     - payload beats
     - content
   * - ROW
     - 0
     -
   * - CTX, HEVC, snapshot or init
     - 16
     - 32 words, 256 contexts of 8 bits
   * - CTX, VVC, init
     - 32
     - 64 words, 512 contexts of 8 bits
   * - CTX, VVC, snapshot
     - 80
     - 160 words as the engine wrote them
   * - LINE to the engine
     - 12
     - 24 words of the column: ten luma, ten chroma, four mode and motion summary
   * - SNAP, HEVC
     - 16
     - 32 words
   * - SNAP, VVC
     - 80
     - 160 words
   * - LINE from the engine
     - 0 or 12
     - 0 leaves the column's data unchanged but still counts as written

Snapshot contents are opaque to the block and are returned bit for bit.

Init contexts
~~~~~~~~~~~~~

An init CTX message carries the initialized context of every context variable
in the order of the standard's context tables, one byte per context, context
k in bits 8(k mod 8)+7 to 8(k mod 8) of word k/8. Slots past the last context
are zero. The initialization follows ITU-T H.265, clause 9.3.2.2, for HEVC
and ITU-T H.266, clause 9.3.2.2, for VVC, with the slice's ``init_type`` and
``slice_qp``:

- HEVC: from initValue, m = (initValue / 16) x 5 - 45, n = (initValue mod
  16) x 8 - 16, preCtxState = Clip3(1, 126, ((m x Clip3(0, 51, qp)) >> 4) +
  n). The byte is valMps in bit 6 and pStateIdx in bits 5:0, with valMps = 1
  and pStateIdx = preCtxState - 64 when preCtxState > 63, else valMps = 0 and
  pStateIdx = 63 - preCtxState.
- VVC: from initValue, m = (initValue / 8) - 4, n = (initValue mod 8) x 18 +
  1, preCtxState = Clip3(1, 127, ((m x (Clip3(0, 63, qp) - 16)) >> 1) + n).
  The byte is preCtxState. The engine derives both probability states and
  the window sizes from it.

The order of the context variables and the index of each is listed in
:doc:`context_tables`.

Message order
~~~~~~~~~~~~~

To each engine, rows arrive in the order dealt. Each row's messages are ROW,
CTX, and then its LINE messages in increasing column order, all of them
before the next row's ROW. The LINE message of a column is sent only after
the grant count of the row has reached the CTU above-right of it or the end
of the row: with g CTUs of the row granted, LINE messages of the columns of
CTUs 0 to min(g, width-1) may have been sent.

From each engine the block expects, for each row in the order dealt and for
each CTU in order, one LINE message for each 64-pixel column that the CTU
covers, the last one with ``ctu_final`` set, and, for a row with ``capture``,
exactly one SNAP message, sent after the LINE messages of the capture CTU and
before any message of the engine's next row. It may follow the row's last
LINE message. The SNAP and the capture CTU's progress pulse may come in
either order. A row's upstream part is complete when all its LINE messages
and, if it captures, its SNAP have arrived, and a port holding a row whose
upstream part is not complete is not idle. An engine finishes a CTU (pulses
``progress``) no earlier than the cycle in which it raises ``eng<p>_rx_valid``
with the header of the CTU's first LINE message; the pulse and the rest of
those messages may come in either order. A message that does not fit this order (a
SNAP for a row without ``capture``, a second SNAP, a LINE message for a
column outside the row or after the row's last CTU-final LINE message, a
length other than those in the table, or an unknown type) is dropped with its
payload and sets the port's ``ERROR`` status bit. A capture row whose SNAP
never arrives keeps its port from being idle, so the next barrier row waits
until a flush.

Grants and progress
~~~~~~~~~~~~~~~~~~~

Credits are counted from the engine's reset: the k-th pulse on ``grant``
allows the engine to start the k-th CTU that it will decode, counting across
its rows. ``grant`` is high for one ``clk_eng`` cycle per credit, and
credits may come in consecutive cycles. A credit is never taken back.
Likewise ``progress`` is high for one cycle per finished CTU, in consecutive
cycles if need be.

For row r on engine p and row r-1 on engine q with the same geometry, engine
p has at most base(r) + G credits, where base(r) is the sum of the widths of
the rows dealt to p before r, and G = width(r) when q has finished row r-1,
else min(width(r), max(0, d - 1)) for d finished CTUs of row r-1. A barrier
row and the first row are granted in full at once. Credits for a row are
issued only after all credits of the engine's earlier rows.

The grant for a CTU may come before its LINE messages. The engine must wait
for both.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - a line-store column
     - Writes are performed in row order. A write of row r to column c waits
       until row r-1 has committed the CTU that covers c (unless r is a
       barrier row). A read for row r returns row r-1's data for the column:
       it waits until row r-1 has committed that CTU. Reads and writes of
       different columns, and of different rows, are in no fixed order.
   * - a snapshot slot
     - Row s writes slot s mod 8 and tags it with s when the last word is
       written. Row s+1 loads it only when it is tagged s. Row s+8 cannot
       capture before row s+1 has loaded it, since its first grant depends on
       row s+1's progress. The tag lapses, and the slot reads invalid, when a
       row of the same slot that lies 256 or more rows after the tag is
       dealt, so a slot that no row rewrites is never matched after ``seq``
       wraps.
   * - a store's single port
     - One access per ``clk_core`` cycle. Requests of different ports are
       served word by word, round robin, in no fixed order between ports.
       The snapshot store serves load words ahead of capture words, round
       robin within each group. Each port's writes and commits are performed
       in the order it made them. A port's reads are not ordered against its
       own writes. The port sends a read ahead of the upstream writes that it
       has queued, and a read that waits for its tag or its hold may be
       passed by the same port's later writes, since those writes can be
       what another row waits on. A read depends only on the writes whose
       data it returns, and its tag or hold orders it after them, whichever
       port made them. For the snapshot load of row s these are the SNAP
       words of row s-1, the last of which tags the slot. For the read of
       column c by row r they are row r-1's LINE words of c and the commit
       of the CTU that covers c, which follows them.
   * - requests of an aborted port
     - Accepted and discarded. Its waiting read and held requests are
       dropped. Words already granted are still performed and delivered.
   * - a slot being rewritten
     - The slot keeps its valid bit and old tag until the last word of the
       new capture, so no load can match it while the capture is under way.
   * - the two stores
     - Independent. A port's line writes and snapshot writes are in no fixed
       order with respect to each other.
   * - ``CTRL`` by APB and the flush state
     - Only APB writes ``CTRL``. A write lands in the core domain before
       ``pready`` rises.
   * - a parser word and flush
     - No word is accepted while ``FLUSH`` is set.

The above-left corner of CTU x is not kept by the line store, because row r
overwrites column x-1 when it finishes CTU x-1. The engine keeps it from its
earlier read.

Registers
---------

The registers are reached over APB in ``pclk`` and live in ``clk_core``. Every
access crosses by a request and acknowledge handshake, so ``pready`` is low
for several cycles. Addresses are byte addresses of 32-bit words. An access
to an address not listed, or a write to a read-only register, completes with
``pslverr`` high and changes nothing. Reads of undefined bits return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``ID``
     - RO
     - 5750_5331h
     - block identifier
   * - 004h
     - ``CTRL``
     - RW
     - 0000_00FFh
     - 7:0 ``ENABLE``, one bit per engine; 8 ``FLUSH``
   * - 008h
     - ``STATUS``
     - RO
     - 0000_0001h
     - 0 ``IDLE``: no row outstanding, every row dealt finished (each of its CTUs' progress pulses taken), every port and store idle; 1 ``BARRIER_WAIT``: a barrier row waits for idle; 2 ``DESC_ERROR`` (sticky)
   * - 00Ch
     - ``ROWS``
     - RO
     - 0
     - 15:0 rows dealt since reset or flush
   * - 010h
     - ``ENGINE``
     - RO
     - 0
     - 7:0 ``LIVE``: port p's engine side is out of reset and open; 15:8 ``WAIT_RESET``: after a core reset or flush, engine p's reset has not yet been applied; 23:16 ``ABORTED``; 31:24 ``ERROR`` (sticky)
   * - 020h + 4p
     - ``ABORT_SEQ<p>``
     - RO
     - 0
     - 15:0 ``seq`` of the oldest row that port p held when it was aborted

``DESC_ERROR``, ``ABORTED``, ``ERROR`` and ``ABORT_SEQ`` are cleared only by a
core reset or a flush.

Resets
------

Each clock domain has its own reset. ``rst_core_n``, ``rst_eng_n[p]`` and
``presetn`` are asynchronous at the pins and are synchronized in their own
domain by two flip-flops. Every register has a synchronous reset, so each
clock must run while its reset is applied.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - set by
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (71 ns)
     - two synchronizer stages and one distribution stage in ``clk_core``, then the reset status crossing to the slowest engine clock (100 MHz), which takes up to three engine cycles and must be seen for one more
   * - ``rst_eng_n[p]``
     - 8 cycles of ``clk_eng[p]``
     - two synchronizer stages and one distribution stage in ``clk_eng``, and time for an acknowledge from before the reset to fall, which needs ``clk_eng`` no faster than ``clk_core``; the rest of the recovery is a handshake
   * - ``presetn``
     - 4 ``pclk`` cycles
     - two synchronizer stages and one distribution stage in ``pclk``
   * - ``FLUSH``
     - 64 ``clk_core`` cycles, as ``rst_core_n``
     - as ``rst_core_n``

What each reset clears, alone:

- ``rst_core_n`` clears the dispatcher, scoreboard, stores' tags, held
  requests and commit counts, the fabric, the core side of every port and the
  registers. ``parser_ready`` is low during it and until the core side is out
  of reset. An APB transfer that meets it completes, with ``pready`` low
  until the core side has answered, and a write that it carries may be
  cleared by the reset. Each engine side sees the core reset through a
  synchronized status bit, then holds ``tx_valid``, ``rx_ready`` and
  ``grant`` low and sets ``WAIT_RESET`` until its own engine reset has been
  applied, because the engine may be in the middle of a message. An engine
  reset is enough when it ends at least 4 ``clk_core`` cycles after the core
  reset begins at the pins, or after the write that sets ``FLUSH`` has
  completed. One that ends earlier may leave ``WAIT_RESET`` set, and is then
  applied again.
- ``rst_eng_n[p]`` clears the engine side of port p and aborts the rows that
  port p holds. The engine side drops its ``LIVE`` flag at once but keeps its
  progress count; the core side sees ``LIVE`` fall, stops reading the
  progress count, ends the port's requests and held reads, clears its own
  FIFO pointers and acknowledges; the engine side, once out of reset and
  holding the acknowledge, clears its FIFO pointers and progress count and
  raises ``LIVE``. The FIFOs are then empty on both sides. The core side
  clears its FIFO pointers only in this step, never by the reset itself,
  because a pointer that moved before the engine side had seen the reset
  status would let the engine read words that were never written. The core side
  adds the count that it had frozen to the engine's new count, so
  ``prog_count`` continues from where it stopped, and the engine side takes
  the first stable grant count as its base, so no credit is issued twice or
  lost. A port that held no row when its engine was reset is not aborted.
  A port holds a row until the block has taken in the last word of the row's
  upstream messages and queued the store write or commit that it carries.
  This can be well after the last beat at the pins. Software that resets an
  engine without aborting its port does so while ``STATUS.IDLE`` reads 1 and
  no descriptor is being sent.
  A descriptor that the port takes in the cycle of the abort counts as held
  by the aborted port, and its requests still in the port's output register
  may be accepted and discarded after ``ABORTED`` is set. An aborted port takes no
  more rows, and the rows that depend on its row wait, until a flush.
- ``presetn`` clears the APB side of the register handshake. A register
  write in flight may or may not be performed. ``pready`` is low during it.
- ``FLUSH`` acts on everything that ``rst_core_n`` clears except the
  registers. To flush, software sets ``FLUSH``, applies ``rst_eng_n`` to every
  enabled engine, and clears ``FLUSH`` no earlier than the minimum length.
  Queued rows, held reads, slot tags and counts are discarded, and the next
  row is dealt with ``seq`` 0 to engine 0 (the first enabled).

No port accepts a transfer while the logic behind it is in reset:
``parser_ready``, ``eng<p>_rx_ready``, ``eng<p>_tx_valid``, ``eng<p>_grant``
and ``apb_pready`` are low while their logic is in reset.

Throughput
----------

- Each store performs one access per ``clk_core`` cycle.
- A snapshot load ends at most 180 ``clk_core`` cycles after the later of
  two events: the slot becoming valid with the tag of the row dealt just
  before, and the consumer port becoming idle with the row's descriptor. The
  port is idle when every earlier message to its engine has left the block.
  The load ends when the port has accepted the last word. This holds at
  every engine clock, because the port buffers the message ahead of its
  FIFO. The port sends the load's request on a read channel of its own, so
  the load never waits for the port's writes or for line-store traffic. The
  snapshot store serves the words of a load ahead of capture words, so a
  capture that arrives late cannot slow a load. Loads never overlap, since
  row s+1 cannot capture before row s has loaded.
- From the ``clk_eng`` edge at which a port's input register takes
  ``progress`` to the grant pulse of the next row's engine, at most 6
  ``clk_core`` plus 5 ``clk_eng`` cycles pass when no other request contends:
  12,222 ps with every clock at 900 MHz. When one progress pulse releases
  several credits, the bound applies to the first.

Engine port partition
---------------------

``wps_port`` is hardened once and placed eight times. Its ``eng_`` pins are
those of one engine at the top. All other signals are in ``clk_core``. The
partition registers every output. ``QUEUE_DEPTH`` sets the descriptor queue
(default 4, accepted 4 to 16; the specification gives how it was chosen).

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - pin
     - dir
     - function
   * - ``clk_core``, ``clk_eng``
     - in
     - clocks (the top selects ``scan_clk`` in test mode)
   * - ``rst_core_n``
     - in
     - core reset or flush, active low, synchronous to ``clk_core`` (synchronized at the top)
   * - ``rst_eng_n``
     - in
     - engine reset from the pin, asynchronous
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test; chains 0 and 1 on ``clk_core``, 2 and 3 on ``clk_eng``
   * - ``desc_valid``, ``desc_ready``, ``desc_data[83:0]``
     - in, out, in
     - row descriptors, valid/ready, ``wps_pkg::desc_t`` in the layout below
   * - ``req_valid``, ``req_ready``
     - out, in
     - store write or commit request, valid/ready
   * - ``req_kind[1:0]``
     - out
     - 1 write word, 2 commit only
   * - ``req_store``
     - out
     - 0 snapshot store, 1 line store
   * - ``req_addr[6:0]``
     - out
     - slot (2:0) or column
   * - ``req_word[7:0]``
     - out
     - word index in the slot or column
   * - ``req_data[63:0]``
     - out
     - write data
   * - ``req_last``
     - out
     - snapshot write: last word, which tags the slot; line write: the CTU's commit (a commit-only request always commits)
   * - ``req_tag[15:0]``
     - out
     - snapshot: tag to write
   * - ``req_hold``, ``req_hold_port[2:0]``, ``req_hold_need[9:0]``
     - out
     - line store: the request waits until the commit count of port ``req_hold_port`` minus ``req_hold_need`` lies in 0 to 511 (mod 1024)
   * - ``req_read_valid``
     - out
     - store read burst request, high for one cycle, taken by the top in that cycle (no ready); at most one read outstanding, until its last word has arrived
   * - ``req_read_store``, ``req_read_addr[6:0]``, ``req_read_words[7:0]``
     - out
     - store, slot (2:0) or column, and words in the burst
   * - ``req_read_tag[15:0]``
     - out
     - snapshot: tag that the read waits for
   * - ``req_read_hold``, ``req_read_hold_port[2:0]``, ``req_read_hold_need[9:0]``
     - out
     - line store: as ``req_hold``, for every word of the burst
   * - ``rsp_valid``, ``rsp_data[63:0]``
     - in
     - read words, in order, one per cycle at most, without back pressure
   * - ``prog_count[9:0]``
     - out
     - the engine's finished CTUs, binary, frozen while the engine side is not live or the port is aborted, and continued from the frozen value after an engine reset
   * - ``prog_row_valid``, ``prog_row_base[9:0]``, ``prog_row_width[7:0]``
     - out
     - the row being granted: its base and width
   * - ``prog_row_upper``, ``prog_row_upper_port[2:0]``, ``prog_row_upper_base[9:0]``, ``prog_row_upper_width[7:0]``
     - out
     - the row that it depends on, if any
   * - ``grant_count[9:0]``
     - in
     - the scoreboard's grant target for this port, binary
   * - ``cfg_enable``
     - in
     - engine present (the dispatcher's mask as taken at the last barrier row); while low, ``eng_rx_ready`` is low and ``eng_progress`` is ignored
   * - ``stat_live``, ``stat_wait_reset``, ``stat_aborted``, ``stat_abort_seq[15:0]``, ``stat_error``, ``stat_idle``
     - out
     - status; ``stat_idle``: no row held, no request or read outstanding
   * - ``eng_*``
     - 
     - as ``eng<p>_*`` at the top

The descriptor (``wps_pkg::desc_t``) carries, beyond the fields of the ROW
message, ``base`` (the sum of the widths of the rows dealt to this port
before, mod 1024), ``upper`` (the row depends on row ``seq``-1),
``upper_port``, ``upper_base`` and ``upper_width`` (that row's port, base and
width). Progress, commit and grant counts are 10-bit and wrap. A difference
of two counts is read as not yet reached when it is 512 or more.

.. list-table:: ``desc_data`` layout
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 83:68
     - ``seq``
   * - 67
     - ``vvc``
   * - 66
     - ``ctu128``
   * - 65:59
     - ``first_col``
   * - 58:51
     - ``width``
   * - 50:43
     - ``row_y``
   * - 42:37
     - ``slice_qp``
   * - 36:35
     - ``init_type``
   * - 34
     - ``ctx_snapshot``
   * - 33
     - ``capture``
   * - 32
     - ``no_upper``
   * - 31:22
     - ``base``
   * - 21
     - ``upper``
   * - 20:18
     - ``upper_port``
   * - 17:8
     - ``upper_base``
   * - 7:0
     - ``upper_width``

The port's stepping grant register moves one step per ``clk_core`` cycle
toward ``grant_count``, and only forward (when ``grant_count`` minus the
register lies in 1 to 511). It is Gray-coded toward ``clk_eng``, where each
step becomes one ``eng_grant`` pulse. The port takes its next queued row for
granting when the register has reached ``base`` plus ``width`` and the row's
LINE messages have been sent.

A line-store request with ``req_hold`` is needed for a row with upper
dependency: need = ``upper_base`` + (CTU index of the column in the row) + 1.
A port asks for a read burst only when it has room for the whole message
ahead of and in its downstream FIFO, and has at most one read outstanding.
