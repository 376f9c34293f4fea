Design review
=============

The plan was reviewed independently before design work. Each finding was
worked through as a concrete case, and the budgets were recomputed. Findings
R1 to R10 come from that review and R11 to R15 from a second reading of the
plan. Each fix below is the one that the design now has, as the interface
specification states it, and each finding has a bench test or a check that
covers it. The bench tests are named by their ``+test=`` argument, and the
ordering models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 31 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the end of a 10-CTU row the grant count jumped from 8 to 10, so two
       Gray bits changed together. An engine-side sample between them read
       11 and granted early, and the next sample read 10.
     - breaks function
     - The port's grant register steps toward the scoreboard's target by one
       per ``clk_core`` cycle, only forward, and is Gray-coded. Each step is
       one ``grant`` pulse.
     - ``workload``, ``tiles`` and the pipeline model
   * - R2
     - The first rows of two pictures or slices started together. A row of
       each wrote the same column out of order, and their captures met in
       the snapshot store.
     - breaks function
     - A row of the same geometry depends on the row dealt before it, and any
       other row is a barrier row. A row without upper data only takes init
       contexts and skips its LINE reads.
     - ``slices`` and the message model
   * - R3
     - A slot's valid bit did not name the row that wrote it, so a port
       holding row 9 loaded row 0's contexts before row 8 had captured.
     - breaks function
     - Each slot is tagged with the sequence number of its writer, and row
       s+1 loads only a slot tagged s.
     - ``clocks``, ``engines`` and the message model
   * - R4
     - Gating the grant on line commits put the upstream FIFO, the request
       pipeline and the bank write on the grant path, about 9 ``clk_core``
       and 5 ``clk_eng`` in all.
     - misses a target
     - Grants follow progress alone. A line-store read or write waits in the
       controller until the upper row's commit count covers its column.
     - ``workload`` (``grant_latency_ps``), ``ordering``
   * - R5
     - A port granted over 100 CTUs of an 8K row stopped a read burst when
       its FIFO filled, and held the line store while its engine took one
       column per CTU.
     - breaks function
     - Stores arbitrate word by word. A port asks for a read only with room
       for the whole message, with one read outstanding.
     - ``widest``
   * - R6
     - At slow engine clocks a snapshot could not reach the engine within 180
       cycles, and at 150 MHz the 162-word message did not fit the 128-word
       FIFO.
     - misses a target
     - The bound ends when the port accepts the last word, and a 40-word CTX
       buffer ahead of the FIFO takes the rest of the message.
     - ``workload`` (``snapshot_cycles``), ``clocks`` at 150 MHz
   * - R7
     - A core reset alone in mid-message left the engine link out of frame,
       so payload was read as headers in both directions.
     - breaks function
     - Each engine side holds ``tx_valid``, ``rx_ready`` and ``grant`` low
       and reports ``WAIT_RESET`` until its own engine reset.
     - ``reset_core``
   * - R8
     - An engine reset alone restarted the grant and progress counts from 0,
       so the grant bus jumped by many bits and the scoreboard read the row
       as far ahead.
     - breaks function
     - The engine side drops ``LIVE``, the core side freezes
       ``prog_count`` and acknowledges, and the engine side rebases before
       it raises ``LIVE``. The port's rows are aborted and their bursts end.
     - ``reset_engine`` and the message model
   * - R9
     - In an HEVC picture one CTU wide no row captured, so the next row
       waited for a slot that was never written.
     - breaks function
     - The dispatcher applies the standard's availability rule. An HEVC row
       loads only with ``above_right`` and captures only when at least two
       CTUs wide.
     - ``pictures``
   * - R10
     - The spare ``clk_core`` stage on the progress-to-grant path was counted
       both for a retiming register and for the top-side register on
       ``prog_``, which made 7 cycles.
     - costs margin
     - ``prog_`` and ``grant_`` run straight between the ports' boundary
       registers and the scoreboard. The sixth cycle holds the Gray decode.
     - ``workload`` (``grant_latency_ps``) and the placed timing of the
       scoreboard compare
   * - R11
     - With VVC tile columns 60 and 4 CTUs wide, the narrow tile's row
       released the following wide row in full. That row overtook the wide
       row above it, and the row below read stale line data.
     - breaks function
     - A row whose geometry differs from the previous row's is a barrier
       row, dealt only when every earlier row has finished and committed.
     - ``tiles`` and both models with unequal widths
   * - R12
     - A row without upper data that opened a new slice wrote a column before
       the previous row's write of it left that port's upstream FIFO, so the
       next row read the older data.
     - breaks function
     - Line-store writes wait for the previous row's commit of the column,
       as reads do.
     - ``ordering`` and the message model
   * - R13
     - An engine reset alone cleared only the engine side's FIFO pointers, so
       stale words reached the stores and the restarted engine as messages.
     - breaks function
     - The reset handshake clears the pointers of both sides of both FIFOs
       before ``LIVE`` rises again.
     - ``reset_engine``, ``reset_all``
   * - R14
     - After an engine reset aborted a row, the rows behind it could neither
       finish nor be dropped safely, and a flush was undefined.
     - breaks function
     - A flush is ``FLUSH`` with every enabled engine reset. It discards
       queued rows, held requests, slot tags and count bases, and dealing
       restarts at sequence 0.
     - ``reset_engine``, ``reset_all`` and the message model
   * - R15
     - The cleared progress count could reach the scoreboard a cycle before
       the reset status, which granted the next engine early and then moved
       its grant target back.
     - breaks function
     - The engine side keeps its count until the core side has acknowledged
       that it ignores it, and the stepping grant register never moves
       backwards.
     - ``reset_engine`` at random clock phases and the pipeline model

The review also recomputed the partition area at 54% utilization, the pins
per edge, the width of the top, the SRAM row and its orientation, the store
sizes, the engine port slack and the hold at the SRAM pins, and found that
they hold. The IR-drop split could not be judged by reading, because the
technology LEF carries no resistances, and it is checked in the power-grid
runs of both levels.

Any later change to the architecture is reviewed in the same way before it is
built, and its findings are added to this table.
