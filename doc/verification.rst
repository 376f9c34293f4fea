Verification
============

The top-level testbench checks ``wps_top`` from its pins against the
interface specification. It drives the parser and APB ports, runs eight
engine models on the engine ports, and compares everything that comes out
with a reference model written from the specification alone. The engine port
partition is tested where it stands: every run uses all eight ports, so
``u_port0`` to ``u_port7`` each carry traffic, resets and errors.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/wps_tb.sv``
     - module ``wps_tb``: clocks, resets, the parser driver, the APB master,
       the reset monitors, the twelve runs and the figures
   * - ``tb/wps_engine.sv``
     - module ``wps_engine``, placed eight times: receives and checks ROW,
       CTX and LINE, counts credits, decodes CTUs, sends LINE and SNAP and
       pulses ``progress``
   * - ``tb/wps_model.sv``
     - package ``wps_model``: register map, descriptor and message layouts,
       the dispatcher (sequence numbers, round robin, barrier rows, context
       source and capture table), the grant rule, the line-store and
       snapshot contents expected at each read, and the figures

Verilator builds the bench with ``--binary --timing`` from the design's
files, ``models/fakeram_256x64.sv`` and ``models/fakeregfile_128x64.sv``. A
run is selected with ``+test=NAME``. ``+period_ns`` sets ``clk_core`` (1.111
by default), ``+seed=N`` reseeds the stimulus, and ``+verbose`` prints the
timing of every snapshot load. A run ends with ``BENCH PASS`` only if no check
failed and every row of the current epoch finished. Each run has a watchdog,
and a wait for rows gives up when no engine moves for 10 us.

Stimulus
--------

``clk_core`` runs at ``+period_ns`` and ``pclk`` at 100 MHz. The engine
clocks run at 1.112 ns unless a run sets them, so that their phase against
``clk_core`` drifts through a whole period every 1,111 cycles. Engines of one
period share a phase, because every distinct edge costs a full evaluation of
the design, and a run with slow engines uses multiples of 1.112 ns (150 MHz is
6.672 ns) for the same reason. ``test_mode``, ``scan_en`` and ``scan_in`` are
held at 0. The bench drives every input at the falling edge of its clock and
samples outputs at the rising edge.

Each engine model keeps the rows that the reference model deals to it. It
accepts downstream beats with random ``tx_ready``, decodes CTU x of a row only
when it holds credit x and the LINE messages of CTUs 0 to min(x+1, width-1),
waits a random decode time, and then queues one upstream LINE per column of
the CTU (empty at a set rate, the last with ``ctu_final``), the SNAP after
the capture CTU, and one ``progress`` pulse. The pulse follows either the
CTU's first LINE header or its last LINE beat. Upstream data is derived from
the row's number, the column and the word index, so that every word written
is distinct. ``rx_valid`` has random gaps, and some runs add gaps inside the
payload of LINE messages so that a row's writes reach the block long after
its progress. Engine resets clear the model, as they clear a real engine.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what is compared
   * - dealing
     - every ROW arrives at the engine that the round robin names, in the
       order dealt, with ``seq``, codec, CTU size, geometry, ``row_y``, QP,
       init type, ``ctx_snapshot``, ``capture`` and ``no_upper`` from the
       dispatch table, and all other header bits zero
   * - message order and framing
     - per row ROW, CTX, then one LINE per column in column order, nothing
       before the engine's next row; header ``beats`` and unlisted bits;
       nothing at all on a port with no row outstanding
   * - barrier rows
     - a barrier row's ROW arrives only after every earlier row of the epoch
       has sent all its progress, LINE and SNAP messages
   * - CTX from a snapshot
     - length, and every word equal to the SNAP of row ``seq`` - 1, which
       must have been sent
   * - CTX from init
     - length; zero bytes past the 173 HEVC or 378 VVC contexts and in the
       slots that the context tables leave without an initType 0 value; no
       other VVC context zero; the first six HEVC contexts
       (``sao_merge_left_flag`` to ``cu_transquant_bypass_flag``) computed
       from their initValues; bit 7 zero and HEVC ``pStateIdx`` never 63;
       identical contents for every row of one codec, init type and QP
   * - LINE data
     - every word equal to the data of the last row before this one that
       wrote the column with a payload (an empty LINE leaves it unchanged);
       not checked where no such write is known in the epoch; a read that
       arrives before the upper row sent its LINE for the column fails
   * - LINE timing
     - the LINE for CTU k of a row comes no more than 8 ``clk_eng`` and 4
       ``clk_core`` cycles before the engine holds k credits of the row
   * - grant rule
     - at every ``grant`` pulse, the credits of the row are at most what the
       rule in "Grants and progress" allows for the progress pulses that the
       upper row's engine has presented so far, and never beyond the rows
       dealt; a count that jumped or stepped back shows as extra credits
   * - progress to grant
     - each timed latency is at most 6 ``clk_core`` plus 5 ``clk_eng``
       periods (the slower of the two engines)
   * - completion
     - every row of the epoch finishes, ``STATUS.IDLE`` rises, ``ROWS``
       equals the rows dealt and ``DESC_ERROR`` matches the words sent
   * - registers
     - reset values, ``pslverr`` on undefined addresses and on writes to
       read-only registers, undefined bits read as zero, ``ENGINE`` and
       ``ABORT_SEQ`` after each reset and flush
   * - ports in reset
     - ``parser_ready`` low from the fifth ``clk_core`` edge of
       ``rst_core_n``; ``apb_pready`` low from the fifth ``pclk`` edge of
       ``presetn`` and, 5 ``clk_core`` plus 3 ``pclk`` periods after
       ``rst_core_n`` falls, until it rises; ``tx_valid``, ``rx_ready`` and
       ``grant`` low from the fifth edge of ``rst_eng_n[p]``, and from 64
       ``clk_core`` plus 2 ``clk_eng`` periods after a core reset or flush
       until the engine's own reset ends; ``rx_ready`` low on a disabled
       engine; no parser word taken while ``FLUSH`` is set

Figures
-------

``FIGURE grant_latency_ps`` is the worst time from the ``clk_eng`` edge at
which the upper row's engine presents a ``progress`` pulse to its port's
input register, to the ``clk_eng`` edge at which the next row's port presents
the grant pulse that the progress released. A pulse is timed only when it
raises the grant rule's count, the next row already holds every credit
allowed before it and at least one (so its port is granting that row), and
no earlier measurement on that engine is open. These are edge times at the
pins, so the figure is exact for the events timed. It is printed in runs
where every engine clock is within 0.15% of ``clk_core``.

``FIGURE snapshot_cycles`` is the worst snapshot load in ``clk_core``
cycles, timed from the pins. It starts when the block accepts the last SNAP
beat of row ``seq`` - 1 and ends when the consumer engine accepts the last
CTX beat of row ``seq``. The specified interval starts at the later of the
slot becoming valid and the consumer port becoming idle with the descriptor,
and ends when the port has accepted the last word. The measured interval
contains it for these reasons:

- the slot can become valid only after its last word has been accepted at
  the pins, so the start is no later than slot valid;
- the SNAP of row ``seq`` - 1 is held by its engine until the consumer
  engine has received row ``seq``'s ROW, so the consumer port was idle with
  the descriptor before the start;
- the engine can accept a CTX word only after the port has accepted it, so
  the end is no earlier than the specified end.

The measured interval therefore also holds the upstream FIFO crossing and the
store write of the last SNAP word, and the downstream crossing of the last CTX
word, about 15 to 20 cycles in all. To keep the block's SNAP write from
trailing far behind the pins, SNAP payload beats are paced to about one
64-bit word per four ``clk_core`` cycles. A load is timed only when the
consumer's clock is within 0.15% of ``clk_core`` and its ``tx_ready`` stayed
high from the ROW to the last CTX beat. At slower engine clocks the end of the
specified interval is not visible at the pins, because the port buffers the
message while the engine drains it. The figure is printed by ``workload`` and
``clocks`` (loads to the fast engines there).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - covers
   * - ``workload``
     - every clock at 900 MHz, eight engines, VVC pictures of 16 CTUs by 12
       rows, HEVC 16 by 12 and VVC 128x128 8 by 8 back to back, no
       ``tx_ready`` back pressure, SNAP held for timing; reset register
       values
     - both figures, R1, R4, R10, sustained activity for power
   * - ``pictures``
     - HEVC and VVC pictures one and two CTUs wide, VVC 128x128 pictures one
       and two CTUs wide, pictures at the left and right edge, 10-CTU rows,
       slices of three and four rows
     - R9, R1, dispatch table
   * - ``widest``
     - an HEVC picture of 128 CTUs (8,192 pixels) whose second row runs on a
       150 MHz engine, then a VVC 128x128 picture 64 CTUs wide
     - R5
   * - ``slices``
     - back-to-back pictures of four rows with one geometry, slices of four
       rows, a change of codec, some engines with slow payloads
     - R2, R12
   * - ``tiles``
     - VVC tile columns of 12 and 4 CTUs with tile rows of 1, 2 and 2 CTU
       rows, HEVC tile columns of 10 and 6, slow engines on the wide tile
     - R11, R1, barrier rows
   * - ``ordering``
     - slices of three and two rows; the engine of every third row pulses
       progress at its LINE headers and sends the payload slowly, while the
       next row, without upper data, decodes at once; fails unless some line
       write was sent ahead of the upper row's
     - R12, R4 (grant latency with commits delayed)
   * - ``engines``
     - register map and ``pslverr``, rows before any slice descriptor,
       ENABLE masks 5Ah, 01h, 81h and FFh taking effect at barrier rows,
       disabled engines pulsing ``progress``, malformed descriptors and
       unused bits, junk header bits from engines, an unknown message and a
       second SNAP (``ERROR``), a flush that clears the sticky bits and
       restarts at the first enabled engine
     - R3 (one and two engines), dispatch, registers, errors
   * - ``clocks``
     - engines from 112 to 900 MHz, including 150 MHz, each at its own
       speed, changed between pictures; VVC and HEVC
     - R3, R6
   * - ``reset_core``
     - ``rst_core_n`` for 64 cycles while an engine is past beat 30 of an
       81-beat SNAP, with an APB read across it and a parser word held from
       inside it; ``WAIT_RESET``; engine resets; then a core reset at each
       of five ``clk_core`` offsets after a progress pulse
     - R7, resets alone and at each cycle of a crossing
   * - ``reset_engine``
     - ``rst_eng_n[2]`` for 8 cycles in mid-row, ``ABORTED`` and
       ``ABORT_SEQ``, rows ahead still finish, no further credits for the row
       behind, flush; reset of an idle port followed at once by rows; engine
       resets at five ``clk_eng`` offsets after a progress pulse and four
       after a row's last upstream beat
     - R8, R13, R14, R15
   * - ``reset_apb``
     - ``presetn`` for 4 cycles at eight offsets within a CTRL write or ID
       read, with traffic running, followed by an access in the first
       ``pclk`` cycle
     - ``presetn`` alone
   * - ``reset_all``
     - all resets together at four random points of the traffic, a 100 MHz
       engine, the APB read and a parser word across them
     - resets together, random start state

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - id
     - run
     - check that shows it
   * - R1
     - ``workload``, ``pictures``, ``tiles``
     - grant rule at every pulse; the last two CTUs of a row are released
       together
   * - R2
     - ``slices``
     - LINE data of the second row of a picture equals the first row's
   * - R3
     - ``clocks``, ``engines``
     - CTX from a snapshot equals row ``seq`` - 1's SNAP word for word
   * - R4
     - ``workload``, ``ordering``
     - ``grant_latency_ps`` with upstream writes delayed behind progress
   * - R5
     - ``widest``
     - every row of the 128-CTU picture finishes with correct data
   * - R6
     - ``workload``, ``clocks``
     - ``snapshot_cycles``; correct CTX at a 150 MHz engine
   * - R7
     - ``reset_core``
     - ports held low and ``WAIT_RESET`` until the engine reset, then clean
       messages in both directions
   * - R8
     - ``reset_engine``
     - no extra credits after the reset; the next picture is correct
   * - R9
     - ``pictures``
     - one-CTU HEVC rows take init contexts and finish
   * - R10
     - ``workload``
     - ``grant_latency_ps`` within 12,222 ps
   * - R11
     - ``tiles``
     - barrier rows wait for every earlier row; the row below reads the row
       above's data
   * - R12
     - ``ordering``, ``slices``
     - LINE data read by the row after a row without upper data is that
       row's, not the older row's
   * - R13
     - ``reset_engine``
     - no message reaches a reset engine and no stale word reaches the
       stores after an idle port's reset
   * - R14
     - ``reset_engine``, ``engines``
     - after the flush, ``seq`` restarts at 0 on the first enabled engine and
       the sticky bits are clear
   * - R15
     - ``reset_engine``
     - engine reset at each cycle after a progress pulse gives the next row
       no credit beyond the rule

Interpretations
---------------

The bench follows these readings where the specification leaves a choice.

- When the capture CTU is the row's last CTU (VVC one CTU wide, HEVC two
  CTUs wide), the SNAP cannot come both after that CTU's LINE messages and
  before the row's last LINE message. The engine sends it just before the
  CTU's last LINE message.
- Round robin continues from the last engine dealt when the enable mask
  changes at a barrier row, and waits for queue space rather than skipping
  a full port.
- After a core reset the engines are reset before any row is sent. An engine
  reset counts for ``WAIT_RESET`` when it is applied while ``FLUSH`` is set,
  or when it starts with a core reset and ends no earlier than the core
  reset's minimum length.
- ``WAIT_RESET`` is expected for all eight ports after a core reset alone.
- A port reset while it holds no row is eligible for the next row at once.
- Words accepted while ``rst_core_n`` is low are taken as lost.
- Engines pulse ``progress`` only for their own rows, and a disabled engine
  pulses only while the mask that disables it is in effect.
