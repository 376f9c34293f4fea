Engine port units
=================

``wps_port`` connects one reconstruction engine to the shared stores. Its
core side runs on ``clk_core`` and holds the descriptor queue, the row
sequencer, the CTX buffer, the upstream parser and the store request
register. Its engine side runs on ``clk_eng`` and holds the registered engine
interface, the 64-to-128 and 128-to-64 conversion, the progress counter and
the grant credits. The two sides meet only in two 128x64 two-clock FIFOs and
in a few synchronized flags and Gray counts. What is seen at the pins is
specified in :doc:`interface`.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 12 64

   * - module
     - clock
     - function
   * - ``wps_port_queue``
     - core
     - ``QUEUE_DEPTH`` descriptors, one clock gate per entry; a head pointer for the row to grant and an oldest pointer for the upstream side
   * - ``wps_port_seq``
     - core
     - row sequence (ROW, CTX, LINE), room reservation, store reads, stepping grant register, ``prog_row_*``
   * - ``wps_port_buffer``
     - core
     - CTX buffer of 40 words ahead of the downstream FIFO, one clock gate per word
   * - ``wps_ctx_init``
     - core
     - init contexts, one 64-bit word per cycle
   * - ``wps_port_up``
     - core
     - upstream parser: SNAP and LINE messages to store writes and commits
   * - ``wps_port_request``
     - core
     - store write register with one skid entry, and the read register of the separate read channel
   * - ``wps_port_link``
     - core
     - core side of the reset handshake, ``prog_count``, status
   * - ``wps_async_fifo``
     - both
     - ``u_fifo_down`` and ``u_fifo_up``, each one ``wps_fifo_ram_128x64`` with 8-bit Gray pointers
   * - ``wps_port_eng``
     - engine
     - engine reset synchronizer, engine interface registers, word packing, progress Gray counter, grant credits
   * - ``wps_gray_to_binary``
     - both
     - Gray decode of a synchronized count

Downstream pipeline
-------------------

The sequencer takes the next descriptor from the queue when the previous
row's grants are complete (the stepping register equals ``base`` plus
``width``) and its LINE messages have been sent. It reserves room for the ROW
and CTX messages together, writes the two ROW header words and the two CTX
header words into the CTX buffer and then either requests the snapshot read
(slot ``seq``-1 mod 8, tag ``seq``-1) or starts ``wps_ctx_init``. Each LINE
message is reserved, given its two header words and read as one 24-word burst
with ``req_hold`` set. The column of CTU c is requested once the row has
been granted at least c CTUs, in column order, and only one read is
outstanding at a time.

A read leaves on its own channel (``req_read_``) through one register,
which the top takes in the cycle after it is loaded, so a read never waits
behind the upstream writes on ``req_``. A read that waits in a store for its
tag or its hold is passed by the port's later writes, so the CTX read of the
next row can be requested while the engine still sends the upstream data of
the previous row.

The buffer drains one word per cycle into ``u_fifo_down`` while that FIFO is
not full, and a word that meets an empty buffer is written into the FIFO in
the same cycle. The engine side reads the FIFO in the cycle after its
synchronized write pointer differs from the read pointer (compared in Gray
code). It holds the lower word of a beat and moves the upper word with it
straight from the FIFO into the ``eng_tx_data`` output register when that
register is empty, then drops ``eng_tx_valid`` on the transfer. A beat
leaves every second ``clk_eng`` cycle at most, which matches the FIFO rate
of one word per cycle.

Room reservation
~~~~~~~~~~~~~~~~

The sequencer counts the words that it has reserved (``reserved``, mod 256)
and takes the words that the engine side has read from the FIFO's read
pointer as seen on the core side (``drained``). Room is 168 minus the
difference, registered each cycle. A message is launched only when its whole
length fits, so store words, which arrive without back pressure, always
find a place. The room register lags a launch by two cycles, and no two
launches are closer than three cycles.

.. list-table:: Reserved lengths
   :header-rows: 1
   :widths: 40 20 40

   * - message
     - words
     - reserved
   * - ROW and CTX, HEVC
     - 2 + 2 + 32
     - at the pop
   * - ROW and CTX, VVC init
     - 2 + 2 + 64
     - at the pop
   * - ROW and CTX, VVC snapshot
     - 2 + 2 + 160
     - at the pop
   * - LINE
     - 2 + 24
     - per column

Buffer sizes
------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - buffer
     - size
     - derivation
   * - CTX buffer
     - 40 x 64
     - the largest reservation is 164 words (ROW, CTX header, 160 snapshot words); with the 128-word FIFO full and the engine taking nothing, 36 words must wait ahead of it. 40 leaves four words, and the buffer's output register adds one more
   * - downstream FIFO
     - 128 x 64
     - one macro; 26 words per LINE message, so about five columns of look-ahead
   * - upstream FIFO
     - 128 x 64
     - one macro; the engine side stops taking beats when fewer than two words are free
   * - write request register
     - 2 x 113 bits
     - output register and one skid entry, so that ``req_ready`` drives only this stage
   * - read request register
     - 47 bits
     - ``req_read_`` fields and valid, no ready
   * - descriptor queue
     - ``QUEUE_DEPTH`` x 84
     - rows from dealing until their upstream part is done
   * - engine side
     - 128 + 64 + 128
     - input beat, lower word of the outgoing beat, ``eng_tx_data``

The room of 168 words holds a VVC snapshot load at any engine clock, so the
port accepts all 160 words at the store rate even when the engine is slow.

Upstream pipeline
-----------------

``eng_rx_ready`` is registered and is raised at most every second cycle, so
it never depends on ``eng_rx_valid``. A beat may arrive only into an empty
input register, or into one whose high word leaves in the same cycle. The
two words of each beat are written into ``u_fifo_up`` in turn.

The parser reads one word per cycle. It keeps the oldest row whose upstream
part is not done, loaded from the queue, and expects for it the messages
listed in :doc:`interface`. A SNAP message writes 32 or 160 words into slot
``seq`` mod 8 and tags the slot with the last word. A LINE message writes 24
words into its column with ``req_hold`` (port ``upper_port``, need
``upper_base`` plus the CTU index plus 1) unless the row is a barrier row;
with ``ctu_final`` set, its last word, or a commit-only request for an empty
message, carries ``req_last``. The row's upstream part is done when
``width`` CTU-final LINE messages and, for a row with ``capture``, its SNAP
have arrived. The SNAP may follow the last LINE message. The queue entry is
then freed.

.. list-table:: Messages dropped with ``stat_error``
   :header-rows: 1
   :widths: 40 60

   * - message
     - condition
   * - SNAP
     - the row has no ``capture``, a SNAP was already received, or ``beats`` is not 16 (HEVC) or 80 (VVC)
   * - LINE
     - the column lies outside the row, the row's last CTU-final LINE has arrived, or ``beats`` is neither 0 nor 12
   * - any
     - unknown type, or no row is open on the upstream side

A dropped message is skipped with the payload that its ``beats`` field
gives. While the port is aborted every word is dropped without an error.

Grant path
----------

The engine side counts ``eng_progress`` in a 10-bit Gray register. The core
side synchronizes it and loads the decoded value into ``prog_count``. The
scoreboard at the top returns ``grant_count``, and the stepping register
moves one step per cycle toward it, only when ``grant_count`` minus the
register lies in 1 to 511. Its Gray code is synchronized on the engine side,
where each change becomes one ``eng_grant`` pulse.

.. list-table:: Progress to grant
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage
     - register
     - clk_core
     - clk_eng
   * - progress Gray counter
     - ``progress_gray``
     -
     - 1
   * - synchronizer to the core side
     - ``wps_sync``
     - 2 (3)
     -
   * - Gray decode and rebase
     - ``prog_count``
     - 1
     -
   * - scoreboard
     - at the top
     - 1
     -
   * - stepping register
     - ``grant_gray``
     - 1
     -
   * - synchronizer to the engine side
     - ``wps_sync``
     -
     - 2 (3)
   * - credit
     - ``eng_grant``
     -
     - 1
   * - total
     -
     - 5 (6)
     - 4 (5)

Figures in parentheses include a metastable first stage. The total stays
within 6 ``clk_core`` plus 5 ``clk_eng`` cycles.

``prog_count`` is loaded only while the link is open and the port is not
aborted. When the link reopens after an engine reset, the engine's count
starts again from zero and ``prog_count`` continues from its frozen value,
so that the bases that the dispatcher has given to later rows stay valid.
The credit register takes the synchronized grant count as its base when the
link opens and pulses once for every later step.

Snapshot path
-------------

.. list-table:: Snapshot load into an idle port
   :header-rows: 1
   :widths: 60 20

   * - step
     - clk_core
   * - descriptor accepted to the pop
     - 1
   * - room check and launch
     - 1
   * - ROW header words
     - 2
   * - read request into the read request register
     - 1
   * - stores (fabric register to the half-width broadcast register)
     - about 6
   * - port input register
     - 1
   * - 160 words, one per cycle
     - 160
   * - total
     - about 172

The CTX header words are written while the request travels, and the init
source needs no read.

Seen at the engine pins, a load also contains the crossings on both sides.
The last SNAP beat taken by the producer's port reaches the store request
register after 2 ``clk_eng`` cycles (the two FIFO words), 2 or 3
``clk_core`` cycles of synchronizer and 2 more for the FIFO read and the
parser. The last CTX word leaves the port input register for the FIFO in the
next cycle and reaches ``eng_tx_data`` after 2 or 3 ``clk_eng`` cycles of
synchronizer and 2 more for the FIFO read and the output register.

.. list-table:: Crossing latencies
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - clk_core
     - clk_eng
   * - last SNAP beat at ``eng_rx`` to ``req_valid``
     - 4 or 5
     - 2
   * - last CTX word at the port input register to ``eng_tx_valid``
     - 1
     - 4 or 5

Resets
------

Each side clears only itself. Three flags cross between them, each through
``wps_sync``. ``live`` comes from the engine side, and ``closed`` and
``ack`` come from the core side. The FIFO pointers of both sides and the
engine's progress count have no reset of their own and are cleared only in
the handshake. The stepping register clears on ``rst_core_n`` delayed by two
cycles (``u_late_reset``). Every pointer and count that crosses therefore
changes only after the flag that explains it is on its way, by at least two
cycles of the sending clock.

.. list-table:: Core side (``wps_port_link``)
   :header-rows: 1
   :widths: 14 36 50

   * - state
     - outputs
     - next
   * - CLOSED
     - ``closed`` high, FIFOs stopped with their pointers kept, ``stat_wait_reset`` high. Entered on ``rst_core_n``
     - DRAIN when ``live`` is low
   * - DRAIN
     - requests stopped, FIFO pointers, CTX buffer, room count and parser cleared
     - ACK after three cycles
   * - ACK
     - ``ack`` high, pointers held cleared
     - OPEN when ``live`` is high; ``prog_count`` is then taken as the new offset
   * - OPEN
     - ``stat_live`` high, FIFOs and ``prog_count`` running
     - DRAIN when ``live`` is low; the port is aborted if it holds a row

.. list-table:: Engine side (``wps_port_eng``)
   :header-rows: 1
   :widths: 14 36 50

   * - state
     - outputs
     - next
   * - WAIT
     - ``live`` low, ``eng_tx_valid``, ``eng_rx_ready`` and ``eng_grant`` low, pointers and progress count kept. Entered on ``rst_eng_n``
     - CLEAR when ``ack`` is high
   * - CLEAR
     - FIFO pointers and progress count cleared
     - OPEN after three cycles, raising ``live`` and taking the grant base; WAIT when ``closed`` is high
   * - OPEN
     - engine interface running
     - HOLD when ``closed`` is high
   * - HOLD
     - ``live`` high, engine interface held low, FIFOs frozen
     - WAIT only through ``rst_eng_n``

After an engine reset alone, the core side sees ``live`` fall, aborts the
port if it holds a row (``stat_abort_seq`` is the seq of the oldest row
held), clears its side and acknowledges. The engine side then clears its
side and raises ``live``, and both FIFOs are empty on both sides. After a
core reset alone, the engine side sees ``closed``, stops at once and stays in
HOLD, and ``stat_wait_reset`` stays high until the engine reset has been
applied. The same handshake then reopens the link. An engine side that has
not yet opened holds no partial message, so a core reset sends it back to
WAIT instead. An engine reset that ends just before or just after the core
reset begins can let the engine side open before ``closed`` arrives. It then
goes to HOLD, and the engine reset is applied again. The interface
specification (Resets) gives how late the engine reset must end.

A stale ``ack`` from the previous handshake cannot be mistaken for a new
one, because the engine reset is at least 8 ``clk_eng`` cycles long and the
fall of ``ack`` reaches the engine side within 3 ``clk_core`` plus 3
``clk_eng`` cycles of ``live`` rising, with ``clk_eng`` no faster than
``clk_core``.

While ``cfg_enable`` is low, ``eng_rx_ready`` is low and ``eng_progress``
is not counted.
