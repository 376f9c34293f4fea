Verification
============

The top-level testbench checks ``wps_top`` from its pins against the
interface specification. It drives the parser and APB ports, runs eight
engine models on the engine ports, and compares everything that comes out
with a reference model written from the specification alone. The engine port
partition is tested where it stands: every run uses all eight ports, so
``u_port0`` to ``u_port7`` each carry traffic, resets and errors. A second,
smaller testbench drives one ``wps_port`` from its own pins, for the rules of
the partition's interface that the pins of ``wps_top`` do not show (see
"Partition testbench"). The snapshot load bound of the interface
specification lies between two points inside the block, and an own check
times it (see "Figures").

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/wps_tb.sv``
     - module ``wps_tb``: clocks, resets, the parser driver, the APB master,
       the reset monitors, the runs and the figures
   * - ``tb/wps_engine.sv``
     - module ``wps_engine``, placed eight times: receives and checks ROW,
       CTX and LINE, counts credits, decodes CTUs, sends LINE and SNAP and
       pulses ``progress``
   * - ``tb/wps_model.sv``
     - package ``wps_model``: register map, descriptor and message layouts,
       the dispatcher (sequence numbers, round robin, barrier rows, context
       source and capture table), the grant rule, the line-store and
       snapshot contents expected at each read, and the figures
   * - ``tb/wps_port_tb.sv``
     - module ``wps_port_tb``: one ``wps_port`` with a store model on
       ``req_`` and ``rsp_``, the grant target, an engine model on ``eng_``,
       the reset, abort and latency checks, and the four partition runs

Verilator builds the bench with ``--binary --timing`` from the design's
files, ``models/fakeram_256x64.sv`` and ``models/fakeregfile_128x64.sv``. A
test is selected with ``+test=NAME``, and ``+test=NAME+NAME`` runs several
tests in one simulation, in the order given (see "Runs"). ``+period_ns`` sets
``clk_core`` (1.111 by default), ``+seed=N`` reseeds the stimulus, and
``+verbose`` prints the timing of every snapshot load. A run ends with
``BENCH PASS`` only if no check failed in any of its tests and every test
ended with every row of its last epoch finished. Each test has its own
watchdog, and a wait for rows gives up when no engine moves for 10 us.

Stimulus
--------

``clk_core`` runs at ``+period_ns`` and ``pclk`` at 100 MHz. The engine
clocks run at 1.112 ns unless a run sets them, so that their phase against
``clk_core`` drifts through a whole period every 1,111 cycles. Engines of one
period share a phase, because every distinct edge costs a full evaluation of
the design, and a run with slow engines uses multiples of 1.112 ns (150 MHz is
6.672 ns) for the same reason. One process generates all eight engine clocks
from edge times kept in whole picoseconds. ``scan_en`` and ``scan_in`` are
held at 0, and ``test_mode`` is 0 except in the last part of ``reset_all``,
where ``scan_clk`` runs at 100 MHz and the bench stops its own clocks and
drives each of them from ``scan_clk``. In ``seq_wrap`` every engine clock
runs at ``clk_core``'s own period and edges, because that run deals 65,544
rows and shared edges halve its time steps. The bench drives every input at
the falling edge of its clock and samples outputs at the rising edge.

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
its progress. In ``pictures`` and ``engines`` every engine takes no beat for
200 ns after the first payload beat of a snapshot CTX, so that the port's
buffer ahead of its downstream FIFO fills. A run can also hold back the
engine's next row for a number of engine cycles after it could start, and
delay every ``progress`` pulse of an engine by a number of engine cycles
after the block takes the CTU's first LINE header, so that the pulses come
after the row's last upstream message. Engine resets clear the model, as
they clear a real engine.

On request an engine also sends one message that the block must drop: a LINE
of 5 beats, a SNAP of 7 beats ahead of the real one, a LINE for the column
just outside the row, a LINE after the row's last CTU-final LINE, a SNAP for
a row without ``capture``, a second SNAP, or a message of type 15h. Their
payloads are words that no row writes, so a dropped message that reached a
store shows in a later LINE or CTX comparison.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what is compared
   * - dealing
     - every ROW arrives at the engine that the round robin names, over the
       ``ENABLE`` mask taken when the epoch's last barrier row was dealt, in
       the order dealt, with ``seq``, codec, CTU size, geometry, ``row_y``,
       QP, init type, ``ctx_snapshot``, ``capture`` and ``no_upper`` from
       the dispatch table, and all other header bits zero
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
       from their initValues; the contexts of the spot values in the
       context tables computed from their initValues at the row's QP (HEVC
       slots 14 and 165, VVC slots 20, 46 and 142) and word 0 for initType 0
       and QP 26; bit 7 zero and HEVC ``pStateIdx`` never 63; identical
       contents for every row of one codec, init type and QP, whichever port
       computed them, with an HEVC QP above 51 read as 51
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
       periods (the slower of the two engines); a timed credit that has not
       come by then fails, so a credit that the block withholds is found as
       well as a late one
   * - completion
     - every row of the epoch finishes, ``STATUS.IDLE`` rises, ``ROWS``
       equals the rows dealt and ``DESC_ERROR`` matches the words sent;
       ``STATUS.IDLE`` clear while a port drops a message with no row held,
       and while a row that has sent every upstream message still owes
       ``progress`` pulses
   * - snapshot load from an idle port
     - in ``line_busy``, the interval of the interface's Throughput section
       for a load that starts when its port becomes idle: from the
       engine's acceptance of the last beat before the row's ROW to 6
       ``clk_eng`` periods before the last CTX beat, at most 180
       ``clk_core`` cycles. The port has accepted the last word by then,
       since the Engine port units chapter ("Crossing latencies") gives at
       most 5 ``clk_eng`` edges from that write to ``eng_tx_valid``. A load
       is judged only when its engine took every beat at a clock within
       0.1% of ``clk_core``, the row left the parser at least 16 cycles
       before with fewer than four rows ahead of it on the port, and the
       SNAP that tags the slot reached the pins at least 1,000 cycles
       before the port became idle, so that the tag, which the pins do not
       show, came first. The run fails if fewer than four loads are judged
   * - ROW into an idle port
     - the ROW header on ``tx_data`` no later than the fifth ``clk_eng``
       edge after the sixth ``clk_core`` edge that follows the row's parser
       transfer, for a row that is not a barrier, taken while the row before
       it has reached its engine and the engine holds every credit and
       message of its own earlier rows, at least 16 ``clk_core`` cycles
       before
   * - dropped messages
     - ``ENGINE.ERROR`` set for exactly the engines that sent a message
       outside the expected order, and every later LINE and CTX comparison
       still holds
   * - registers
     - reset values, ``pslverr`` on undefined addresses and on writes to
       read-only registers, undefined bits read as zero, ``ENGINE`` and
       ``ABORT_SEQ`` after each reset and flush; ``ABORT_SEQ`` zero for a
       port that was never aborted
   * - ports in reset
     - ``parser_ready`` low from the fifth ``clk_core`` edge of
       ``rst_core_n``; ``apb_pready`` low from the fifth ``pclk`` edge of
       ``presetn`` and, 5 ``clk_core`` plus 3 ``pclk`` periods after
       ``rst_core_n`` falls, until it rises; ``tx_valid``, ``rx_ready`` and
       ``grant`` low from the fifth edge of ``rst_eng_n[p]``, and from 64
       ``clk_core`` plus 2 ``clk_eng`` periods after a core reset or flush
       until the engine's own reset ends, and on after that reset while
       ``rst_core_n`` is still low or ``FLUSH`` still set, because the engine
       side opens only on the core side's acknowledge; ``rx_ready`` low on a
       disabled engine; no parser word taken while ``FLUSH`` is set

Figures
-------

``FIGURE grant_latency_ps`` is the worst time from the ``clk_eng`` edge at
which the upper row's engine presents a ``progress`` pulse to its port's
input register, to the ``clk_eng`` edge at which the next row's port presents
the grant pulse that the progress released. A pulse is timed only when it
raises the grant rule's count, the next row already holds every credit
allowed before it, its port is granting that row, and no earlier measurement
on that engine is open. The port is taken to be granting the row when the
engine holds one of its credits, or when the engine received the row's ROW,
and every credit and LINE message of its earlier rows, at least 16
``clk_core`` cycles before the pulse. These are edge times at the pins, so
the figure is exact for the events timed. A test counts towards it only
when every engine clock stays within 0.15% of ``clk_core``, and a run prints
it when at least one of its tests counts.

``FIGURE snapshot_cycles`` is the worst snapshot load in ``clk_core``
cycles, rounded up, measured at the pins. It starts at the ``clk_eng`` edge
at which the block accepts the last SNAP beat of row ``seq`` - 1 and ends at
the ``clk_eng`` edge at which the consumer engine accepts the last CTX beat
of row ``seq``. In ``line_busy`` a load whose ROW reaches its engine after
that SNAP beat is timed as well, from the later of that beat and the
engine's acceptance of the last beat of its port's earlier messages.

The bench keeps the queued SNAP words few by pacing SNAP payload beats to
one 64-bit word per four ``clk_core`` cycles in the runs that print the
figure. Sent as fast as the port takes it, one word per cycle, a VVC SNAP is
written at about one word per three cycles, and the same loads then read
about 440 cycles. A load is timed only when the consumer's clock is
within 0.15% of ``clk_core`` and its ``tx_ready`` stayed high from the ROW to
the last CTX beat. At slower consumer clocks the end of the specified
interval is further from the pins, because the port buffers the message while
the engine drains it. The figure is printed by ``workload`` over its VVC and
HEVC loads, by ``clocks`` over loads to its 900 MHz engines, whose
producers run as slow as 112 MHz, and by ``line_busy``. In ``line_busy`` the
SNAP is not held, so most loads start when the port becomes idle, and the
loads that start from the slot include the time that the producer's SNAP
words wait behind its own LINE writes.

The interval that the 180-cycle bound of the interface specification
("Throughput") covers is a different one. It starts at the later of two
events inside the block, the slot becoming valid with tag ``seq`` - 1 and the
consumer port becoming idle with row ``seq``'s descriptor, and it ends when
that port has accepted the last word of the CTX message, ahead of its
downstream FIFO. The slot's tag and the end of the interval are not visible
at the pins, and sign-off forbids a testbench that reaches inside the
design, so ``snapshot_cycles`` stays a pin-to-pin figure. Only a load that
starts when its port becomes idle is bounded from the pins, by the check
"snapshot load from an idle port". In the runs that print it, it contains the specified
interval and adds both FIFO crossings to it: at the start the producer port's path for the last SNAP
word (engine-side input register, upstream FIFO and its Gray pointer
crossing, parser, request register, fabric and the store write that tags the
slot), and at the end the consumer's downstream FIFO, its crossing and the
engine-side output register.

The own check ``check-snapshot`` (Own checks, "Snapshot load") times the
specified interval itself. It builds this testbench under a wrapper that
observes the pins of each ``wps_port`` instance and the slot state of the
snapshot store, runs every run as sign-off does, and times every
snapshot load of every run, at any engine clock, against 180 cycles. The
load ends at the edge at which the port's input register takes the last
word from ``rsp_``. The stage table of the specification ("Snapshot load")
also counts the write into the CTX buffer one cycle later, so its count for
the same load is one higher.

The table gives both figures of every run of ``check-snapshot`` at
``0674f52``: the specified interval over every load that the run makes, what
started the worst load, and ``snapshot_cycles`` where the run prints it. The
column before the last gives the worst interval of the same testbench on the
RTL before ``d468641``, whose request register took the port's upstream
writes ahead of its reads. With that RTL ``reset_engine`` times 86 loads
instead of 83, because its resets fall at other points of the loads.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 20 18 20

   * - run
     - loads
     - specified interval, worst
     - started by
     - writes first, worst
     - ``snapshot_cycles``
   * - ``workload``
     - 15
     - 167
     - slot
     - 167
     - 184
   * - ``pictures``
     - 17
     - 167
     - slot
     - 167
     -
   * - ``widest``
     - 2
     - 39
     - slot
     - 39
     -
   * - ``slices``
     - 14
     - 167
     - slot
     - 167
     -
   * - ``tiles``
     - 8
     - 167
     - slot
     - 167
     -
   * - ``ordering``
     - 9
     - 167
     - slot
     - 167
     -
   * - ``engines``
     - 30
     - 167
     - slot
     - 192 (fails)
     -
   * - ``clocks``
     - 9
     - 167
     - slot
     - 167
     - 197
   * - ``reset_core``
     - 11
     - 39
     - slot
     - 39
     -
   * - ``reset_engine``
     - 83
     - 167
     - slot
     - 167
     -
   * - ``reset_apb``
     - 9
     - 167
     - slot
     - 167
     -
   * - ``reset_all``
     - 12
     - 167
     - slot
     - 167
     -

Every load in the round robin over eight engines starts when the slot takes
its tag, with the consumer port long idle, because the consumer's previous
row is eight rows back. A VVC load then takes 167 cycles: 8 from the tag to
the edge at which the port's input register takes the first word, where the
specification's stage table counts 6 after the tag check, and 159 more for
the other words.

The port-idle start is reached at the end of ``engines``, where engine 4
runs two VVC pictures alone, so that each row loads the snapshot of the row
before it on the same port. In the second picture (24 CTUs wide, six rows)
the engine takes a beat in about one cycle of seven and sends its SNAP and
full LINE messages at once, so its port becomes idle long after the slot is
tagged, while the port's own LINE writes stream into the request register.
Four of the run's 30 loads start from the port becoming idle, five with
writes first. The probe gives these loads, counted from the later of the two
events:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - load
     - read at the fabric
     - first word
     - last word
     - started by
   * - row 17, writes first
     - 25
     - 33
     - 192
     - port idle
   * - row 20, writes first
     - 16
     - 24
     - 183
     - port idle
   * - row 17, reads first
     - -50
     - 8
     - 167
     - slot
   * - row 20, reads first
     - -14
     - -6
     - 153
     - port idle

With writes first, the parser offered a write in every cycle in which the
request register had room, and the read entered only when the parser paused
between two messages. The fabric takes a port's held line writes one in
three cycles, so one 24-word LINE message holds the register for 72 cycles.
Row 17's read was raised 2 cycles after the port became idle and waited 23
cycles, behind the last seven words of a LINE message. The port's column
reads waited in the same way, which held back its LINE messages and so the
point at which it became idle.

With reads first, the column reads of row 16 no longer wait, the port becomes
idle 55 cycles before the slot is tagged, and row 17 starts from its slot.
The four loads of the second picture start from the port becoming idle and
take 147 to 158 cycles, because the port launches them a few cycles before
its last beat has left the engine side. A read still waits for the writes
that already stand in the request register and the fabric. In a traced
build of the same phase, whose random stream differs, one read waited 7
cycles behind three such writes. That wait can reach about nine cycles, or
more under line-store contention or a commit hold (Specification, "Snapshot
load"), so these runs, which leave 13 cycles of margin, do not cover the
worst case.

The figures of this phase move with any change of timing earlier in the
run. At ``794eeef``, before ``engines`` read ``STATUS`` repeatedly, the same
phase timed row 20 at 171 cycles from the port becoming idle, and at 204
with writes first.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - test
     - what it does
     - covers
   * - ``workload``
     - every clock at 900 MHz, eight engines, a VVC picture of 16 CTUs by 8
       rows, HEVC 16 by 6 and VVC 128x128 8 by 4 back to back, decoding 20
       to 50 cycles a CTU, no ``tx_ready`` back pressure, SNAP paced and held
       for timing; reset register values
     - both figures, R1, R4, R10, sustained activity for power
   * - ``pictures``
     - HEVC and VVC pictures one and two CTUs wide, VVC 128x128 pictures one
       and two CTUs wide, pictures at the left and right edge, a 10-CTU HEVC
       picture in slices of three rows, a VVC slice of four rows, QP 0 and
       the highest QP of each codec, a SNAP for a row without ``capture``;
       then, for each codec and initType, a slice of eight one-CTU rows
       without upper data, so that every port computes the same init
       contexts, and an HEVC slice at QP 58, whose contexts must equal
       those at QP 51
     - R9, R1, dispatch table, init contexts on every port, QP clipping
   * - ``widest``
     - an HEVC picture of 128 CTUs (8,192 pixels) in three rows, whose second
       row runs on a 300 MHz engine, then a VVC 128x128 row 64 CTUs wide
     - R5
   * - ``slices``
     - back-to-back HEVC pictures of four rows with one geometry, a picture
       in slices of four rows, a change of codec to VVC slices of two rows;
       each engine decodes faster than the one before it, so most rows wait
       on the grant rule; engines 0, 3 and 6 send slow payloads; then 17
       HEVC rows two CTUs wide, each taken only when the one before it has
       finished, so that every port is idle when its row arrives
     - R2, R12, ROW into an idle port
   * - ``tiles``
     - VVC tile columns of 12 and 4 CTUs with tile rows of 1, 2 and 2 CTU
       rows, HEVC tile columns of 10 and 6 with tile rows of 2 and 2, slow
       decoding on the even engines
     - R11, R1, barrier rows
   * - ``ordering``
     - an HEVC picture 12 CTUs by 9 rows in slices of three, a VVC picture
       12 by 6 in slices of two; the engine of every third row pulses
       progress at its LINE headers and sends the payload slowly, while the
       next row, without upper data, decodes at once; fails unless some line
       write was sent ahead of the upper row's
     - R12, R4 (grant latency with commits delayed)
   * - ``engines``
     - register map and ``pslverr``, rows before any slice descriptor,
       ENABLE masks 5Ah, 01h, 81h and FFh taking effect at barrier rows,
       disabled engines pulsing ``progress``, 18 rows dealt to engine 0
       alone while it takes no beat, so that its descriptor queue fills,
       malformed descriptors and unused bits, junk header bits from engines,
       a message that must be dropped from every engine (each kind at least
       once but the SNAP for a row without ``capture``), a flush that clears
       the sticky bits and restarts at the first enabled engine; then each
       engine in turn, with no row left to it, sends a LINE after its row's
       last one at one payload beat per 60 cycles while ``STATUS`` is read
       until its last beat;
       then engine 4 alone on two VVC pictures, each row loading the
       snapshot of the row before it on the same port, the second 24 CTUs
       wide with the engine taking beats slowly and sending at full rate
     - R3 (one and two engines), dispatch, registers, errors, idle while
       dropping, snapshot loads that start when the port becomes idle
   * - ``clocks``
     - engines from 112 to 900 MHz, including 150 MHz, each at its own
       speed, changed between pictures; a VVC picture 4 CTUs by 5 rows, HEVC
       4 by 3, then VVC 128x128 2 by 4
     - R3, R6
   * - ``reset_core``
     - ``rst_core_n`` for 64 cycles while an engine is past beat 30 of an
       81-beat SNAP, with an APB read across it and a parser word held from
       inside it; ``WAIT_RESET``; engine resets; then a core reset at each
       of five ``clk_core`` offsets after a progress pulse of engine 0;
       then, twice, engine resets of all eight engines one ``clk_core``
       cycle apart and a core reset 10 or 14 cycles after the first, so
       that the core reset meets engine sides that are reopening
     - R7, resets alone and at each cycle of a crossing
   * - ``reset_engine``
     - ``rst_eng_n[2]`` for 8 cycles in mid-row, ``ABORTED`` and
       ``ABORT_SEQ``, rows ahead still finish, no further credits for the row
       behind, flush; all eight engines reset while idle, with rows dealt
       during the resets and grant counts of 11 and 0 to rebase on; engine 0
       reset while its port delivers a snapshot, and again as soon as it
       opens; engine resets at five ``clk_eng`` offsets after a progress
       pulse (engines 0 to 4) and four after a row's last upstream beat
       (engines 0 to 3); an engine reset after 1 to 12 beats of a LINE that
       its engine sends after the row's last LINE and the port must drop,
       on engines 4 to 7 and 0 to 3 in turn, with no row held
     - R8, R13, R14, R15
   * - ``reset_apb``
     - ``presetn`` for 4 cycles at eight offsets within a CTRL write or ID
       read, with traffic running, followed by an access in the first
       ``pclk`` cycle
     - ``presetn`` alone
   * - ``reset_all``
     - all resets together at four random points of the traffic, a 100 MHz
       engine, the APB read and a parser word across them; then test mode
       with ``scan_en`` low and ``scan_clk`` at 100 MHz for every clock:
       all resets, reset register values, a VVC and an HEVC picture
     - resets together, random start state, the test clock selection
   * - ``enable_mask``
     - ``CTRL`` written to 0000_000Fh about 300 cycles into a VVC tile of
       ten rows 20 CTUs wide, while engines 4 to 7 hold rows, then a picture
       whose barrier row takes the new mask; a flush; six HEVC rows 5 CTUs
       wide over 0Fh, a seventh whose engine starts 2,000 cycles late and
       pulses each CTU's ``progress`` 300 cycles after the CTU's first LINE
       header, a barrier row that waits (``BARRIER_WAIT`` read as 1), the
       seventh row's engine cleared from ``ENABLE`` while it waits, and six
       rows behind it; ``rx_ready`` low on each engine that the new mask
       leaves out, from 64 cycles after the barrier row reaches its engine
     - ``ENABLE`` taken at barrier rows, rows already dealt finish on their
       engines
   * - ``barrier_progress``
     - four HEVC rows 4 CTUs wide whose last engine pulses ``progress`` 400
       cycles after each CTU's first LINE header, and a barrier row sent
       once that engine has sent every LINE message and its SNAP; then four
       such rows whose last engine is 3,000 cycles late and no barrier
       row, with ``STATUS`` read until the last pulse
     - a barrier row and ``STATUS.IDLE`` wait for every ``progress`` pulse
   * - ``seq_wrap``
     - 16 HEVC rows 2 CTUs wide, which capture into every slot, 65,528 rows
       one CTU wide without upper data, which capture nothing, so that
       ``seq`` wraps with no slot rewritten, then a slice of 12 rows 2 CTUs
       wide whose first row takes ``seq`` 8 again and starts 2,000 cycles
       late; engines take every beat and decode at once
     - a snapshot load waits for the capture of the row dealt just before
       it, not a tag that matches after the wrap
   * - ``line_busy``
     - one VVC 128x128 slice of 24 rows 64 CTUs wide (all 128 columns),
       every engine at 900 MHz taking every beat, decoding a CTU in one or
       two cycles and pulsing ``progress`` at the CTU's first LINE header,
       so that every port reads and writes two columns per CTU while the
       loads run; SNAP paced as in ``workload`` but not held
     - snapshot loads from an idle port under line-store contention

Runs
----

Sign-off takes at most twelve runs of the bench, so a run can name several
tests, which then run one after another in one simulation. Before each test
after the first, the bench waits until every row has finished and
``STATUS.IDLE`` is set, as every test already does at its end. It then
stops what the previous test left running, asserts every reset as
``power_on`` does, restarts every clock at the phase that it has at time 0,
and clears the reference model, the engine models and every setting that a
test makes (knobs, timing flags, clock periods, the counters of the
end-of-run checks and the watchdog). A line ``test NAME, I of N`` marks the
start of each test. In a run of several tests each test prints its own
summary and error count at its end, and the run's summary adds them up. The
run fails when any of its tests fails, and each figure of a run is the worst
over its tests.

Two things are not restarted. The block's SRAMs keep the contents that the
previous test left, because the bench may not reach inside the design, and
the reset leaves them as they are. The random stream continues, so a test
that follows another draws other values than it does alone. The first test
of a run is the same simulation, event for event, as that test run alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - reason for the grouping
   * - ``+test=workload``
     - alone, because sign-off takes its figures and its activity for power
       from the run named ``workload``
   * - ``+test=pictures``
     - alone
   * - ``+test=widest+reset_apb``
     - two short tests
   * - ``+test=slices``
     - alone
   * - ``+test=tiles+ordering``
     - two short tests, both about rows that depend on the row before
   * - ``+test=engines``
     - alone, one of the two longest tests after ``seq_wrap`` and
       ``line_busy``
   * - ``+test=clocks``
     - alone
   * - ``+test=reset_core+reset_all``
     - two short tests, both about resets
   * - ``+test=reset_engine``
     - alone, one of the two longest tests after ``seq_wrap`` and
       ``line_busy``
   * - ``+test=enable_mask+barrier_progress``
     - two short tests, both about barrier rows
   * - ``+test=seq_wrap``
     - alone, because its engines run on ``clk_core``'s own edges from its
       start and it takes more than half of the bench time
   * - ``+test=line_busy``
     - alone, the longest test after ``seq_wrap``

The shortest tests were paired by their processor time, so that no run takes
much longer than ``engines`` or ``reset_engine``.

Partition testbench
-------------------

``tb/wps_port_tb.sv`` places one ``wps_port`` with its default
``QUEUE_DEPTH`` and stands in for the top around it. The partition's
configuration runs it as an extra bench, which signoff runs in its coverage
and mutant checks but not in its bench check, and does not count at a
release. ``clk_core`` runs at ``+period_ns`` and ``clk_eng`` at 1.112 ns, and
every input is driven at the falling edge of its clock.

The bench deals descriptors with ``base``, ``upper``, ``upper_port`` and
``upper_base`` filled in as the dispatcher would, and sets ``grant_count`` to
the end of the row that ``prog_row_`` shows, so that every row is granted in
full, as a barrier row is. The store model takes every read on ``req_read_`` in the cycle in which it
is valid and answers it with new words, one per cycle, 2 to 12 cycles later.
It drives ``req_ready`` of the write channel at random or holds it low for a
stretch. The engine model
checks every message that it receives, decodes one CTU per credit, sends the
CTU's LINE messages (some of them empty) and, after the capture CTU, the
SNAP, and pulses ``progress`` after the CTU's last upstream beat. Every
upstream word that the port takes adds one expected write.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - what is compared
   * - store requests
     - reads on ``req_read_`` and writes and commits on ``req_``, each in the
       expected order, with kind, store, address, word or word count, data,
       ``req_last``, the snapshot tag, and the hold with its port and need
       on the line store; write fields held until the transfer; no read kind
       on ``req_``; at most one read outstanding
   * - request stream
     - no cycle without a request while the store takes them, when the last
       transfer was a write and the next expected write is the following
       word of the same message, taken from the engine at least 2
       ``clk_eng`` plus 6 ``clk_core`` periods before
   * - messages to the engine
     - ROW header from the descriptor with every other bit zero, CTX header
       and length, snapshot and LINE payloads equal to the store words in
       the order read, bit 7 clear in every init context byte
   * - core reset
     - from the third ``clk_core`` edge of ``rst_core_n``, ``req_valid``,
       ``req_read_valid``, ``desc_ready``, ``prog_row_valid``,
       ``stat_aborted``, ``stat_error`` and ``stat_live`` low; after it,
       ``req_valid``, ``req_read_valid``, ``prog_row_valid``,
       ``stat_aborted`` and ``stat_error`` low until the port takes a
       descriptor; after a core reset alone, ``stat_wait_reset`` high and
       ``eng_tx_valid``, ``eng_rx_ready`` and ``eng_grant`` low until the
       engine reset
   * - engine reset
     - ``eng_tx_valid``, ``eng_rx_ready`` and ``eng_grant`` low from the
       fifth ``clk_eng`` edge of ``rst_eng_n``; ``stat_live`` high within 200
       ``clk_core`` cycles of the last reset; after every core reset,
       ``eng_tx_valid``, ``eng_rx_ready`` and ``eng_grant`` low until 3
       ``clk_core`` plus 5 ``clk_eng`` periods after the first ``clk_core``
       edge out of the reset
   * - abort
     - ``stat_aborted`` and ``stat_abort_seq`` after an engine reset of a
       port that holds a row, neither after one of a port that holds none;
       no descriptor taken while ``stat_aborted`` is high; from the first
       edge with ``stat_aborted`` high, no more writes than the request
       register held when it rose: the request on the pins, and one skid
       entry if ``req_valid`` was high and ``req_ready`` low at the edge of
       the abort, and no read after its second edge
   * - completion
     - with every row done, ``stat_idle`` high, ``prog_count`` equal to the
       ``progress`` pulses and the credits equal to the CTUs started;
       ``stat_error`` set by a message of type 15h
   * - crossing latencies
     - in ``latency``, the last CTX word of a snapshot load on
       ``eng_tx_data`` no later than the fifth ``clk_eng`` edge after its
       FIFO write, which is the ``clk_core`` edge after the one at which the
       port input register takes it from ``rsp_data``; the last SNAP word in
       the request register no later than the fifth ``clk_core`` edge after
       its FIFO write, which is two ``clk_eng`` edges after the engine's last
       beat

The reset and abort rules follow the interface specification.
``rst_core_n`` reaches the partition already synchronized, every register
has a synchronous reset, and the core reset clears the core side of the
port, so the request register is empty after the first edge of the reset.
The bench allows two. An aborted port drops every upstream word (Engine port
units, "Upstream pipeline"), and only requests that were in its request
register when ``ABORTED`` was set may still be accepted (Interface,
"Resets"). Reads are not counted there, because the interface lets an
aborted port's requests be accepted and discarded and gives the dropping
rule for upstream words only. The latency bounds are the upper ends of the
table "Crossing latencies" in the Engine port units chapter: 1 ``clk_core``
plus 4 or 5 ``clk_eng`` downstream, and 2 ``clk_eng`` plus 4 or 5
``clk_core`` upstream. They are checked only where the table applies, for a
load into an idle port whose engine takes every beat at a clock within 0.1%
of ``clk_core``, with the store always ready.

The time to reopen after a core reset follows the two state tables of the
Engine port units chapter ("Resets"). The core side leaves CLOSED at the
first edge out of the reset and raises ``ack`` three cycles later, the
engine side sees it through two flops and spends three cycles in CLEAR, so
no engine output can rise before 3 ``clk_core`` plus 5 ``clk_eng`` periods.
The RTL as it stands opens at least 2.2 ns later than that in all seven
runs. The request stream check follows from the parser taking one word per
cycle and the request register's skid entry (Engine port units, "Upstream
pipeline" and "Buffer sizes"): once the next word of a message has crossed,
nothing but a read can take its place in the stream.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - what it does
     - covers
   * - ``traffic``
     - 24 random rows (HEVC and VVC, 128x128 CTUs, widths 1 to 10, with and
       without upper data, snapshot and init contexts), ``req_ready`` and
       ``tx_ready`` high in 70% of the cycles, gaps between upstream beats,
       about one LINE message in seven empty; then a message of type 15h
       with no row held, and four more rows
     - requests, messages, ``stat_error``
   * - ``reset_core``
     - eight rounds: six rows, then ``req_ready`` held low from before a
       waiting request until 1 to 6 cycles after a core reset of 64 to 80
       cycles; in even rounds a core reset alone with the engine reset 20
       to 200 cycles after it, in odd rounds an engine reset inside the core
       reset; then three rows. The run fails if fewer than six resets meet
       a waiting request
     - core reset, ``WAIT_RESET``
   * - ``abort``
     - ten rounds: a VVC row that captures, whose writes ``req_ready`` holds
       back for 20 to 400 cycles so that the upstream FIFO fills;
       ``req_ready`` high again and an engine reset 0 to 30 cycles later; a
       row offered to the aborted port; a flush (core reset with an engine
       reset inside it); in every third round an engine reset with no row
       held; then two rows
     - abort
   * - ``latency``
     - 40 snapshot loads, three in four of them VVC, each into an idle port
       whose engine takes every beat, with the store always ready; the run
       fails if fewer than 30 CTX or SNAP messages are timed
     - crossing latencies
   * - ``stream``
     - 12 random rows with gaps in 60% of the upstream cycles, so that the
       upstream FIFO often runs empty, and the store holding ``req_ready``
       low for 2 to 10 cycles every 8 to 40 cycles; the run fails if fewer
       than 500 writes are checked for a gap
     - request stream

The configuration also runs ``traffic`` and ``abort`` with ``+seed=2``, seven
runs in all. In the coverage check of the partition's run at ``451c16e``, the
six runs of that time simulated 82 us in less than 1 s of processor time, and
``latency`` timed the last CTX word at 5 ``clk_eng`` edges and the last SNAP
word at 5 ``clk_core`` edges at worst over 40 loads each. The core reset,
abort and both latency checks were each seen to fail on a copy of the
partition's RTL changed by hand outside the repository: the request register
without its core reset, the parser's write request without ``!aborted``, the
CTX buffer without its direct path, and a third synchronizer stage on the
upstream FIFO's write pointer. The reopening check fails ``reset_core`` and
``abort`` on a copy whose engine side takes ``ack`` as always high, which
opens it 6.9 to 8.0 ns after the core reset against the bound of 8.9 ns, and
the request stream check fails ``stream`` at seeds 1 to 4 on a copy whose
upstream FIFO fetches a word only when the parser is ready. The engine
reset, completion and message checks repeat rules of the top-level bench and
were not run against such a copy.

Results
-------

The table gives each run's simulated time and its processor time in the
bench check of ``signoff run signoff/wps_top.toml -j 6 --only
lock,design,bench,coverage,mutants --out build/signoff/wps_top.function`` on
the RTL with its own read channel, the barrier on progress, the port enables
taken at barrier rows and the tag lapse, six runs at a time on a machine
shared with a routing job, and the figures that each run prints. Every run
passes. The check took 116 s, and its runs 77 s of processor time in all.
That is more than the 40 s that ``design.json`` gives the whole bench,
mainly because of ``seq_wrap``, and the gate-level and mutant checks, which
repeat the runs, take longer in proportion.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - run
     - simulated
     - processor
     - figures
   * - ``workload``
     - 21 us
     - 1.0 s
     - ``grant_latency_ps`` 8,897; ``snapshot_cycles`` 184
   * - ``pictures``
     - 26 us
     - 2.5 s
     - ``grant_latency_ps`` 8,897
   * - ``widest+reset_apb``
     - 23 us
     - 1.7 s
     - ``grant_latency_ps`` 8,897 from ``reset_apb``, since ``widest`` has a 300 MHz engine
   * - ``slices``
     - 20 us
     - 1.1 s
     - ``grant_latency_ps`` 8,897
   * - ``tiles+ordering``
     - 23 us
     - 1.5 s
     - ``grant_latency_ps`` 8,897
   * - ``engines``
     - 57 us
     - 3.3 s
     - ``grant_latency_ps`` 8,897
   * - ``clocks``
     - 24 us
     - 2.1 s
     - ``snapshot_cycles`` 197 (2 loads)
   * - ``reset_core+reset_all``
     - 50 us
     - 1.2 s
     - ``grant_latency_ps`` 8,897 from ``reset_core``, since ``reset_all`` has a 100 MHz engine and test mode
   * - ``reset_engine``
     - 56 us
     - 3.5 s
     - ``grant_latency_ps`` 8,897
   * - ``enable_mask+barrier_progress``
     - 30 us
     - 2.9 s
     - ``grant_latency_ps`` 8,897
   * - ``seq_wrap``
     - 1,028 us
     - 45.9 s
     - ``grant_latency_ps`` 10,000
   * - ``line_busy``
     - 162 us
     - 10.6 s
     - ``grant_latency_ps`` 8,897; ``snapshot_cycles`` 385 (23 loads); 4 loads from an idle port judged, at least 169 cycles at worst against 180
   * - all
     - 1,540 us
     - 77.4 s
     -

The grant latency bound is 12,222 ps. ``seq_wrap`` reads 10,000 ps because
its engine clocks share the edges of ``clk_core``, and every other run that
prints the figure reads 8,897 ps. The snapshot figure is discussed under
"Figures".

The mutant checks give the results below. The partition's configuration
applies each mutant in every ``wps_port`` instance of the top-level bench
and in the ``dut`` of the partition bench, and the top's applies it in one
instance. Mutants proved equivalent by the check are replaced and not
counted. The rows at ``6e9d5fb`` and ``451c16e`` come from ``signoff run
signoff/NAME.toml -j 3 --only lock,design,bench,coverage,mutants --out
build/signoff/LEVEL.function``, the later rows from ``signoff run
signoff/NAME.toml --only mutants -j 2 --out build/signoff/DIR`` with the
folder named in the row, and the rows at ``0674f52`` from ``signoff run
signoff/NAME.toml --only bench,coverage,mutants -j 3 --out build/signoff/DIR``.
The last two rows come from ``signoff run signoff/NAME.toml -j 6 --only
lock,design,bench,coverage,mutants --out build/signoff/NAME.function`` on
the RTL with its own read channel (its commit is in the specification's
"RTL freeze" table), with the twelve grouped runs.
The draw is the same in every run. The RTL change at ``d468641`` moved the
drawn lines of ``wps_port_request.sv`` down by three and left the drawn
expressions as they were.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 16 18 18

   * - level
     - benches
     - commit
     - folder
     - random mutants caught (bar 26 of 30)
     - control mutants caught (bar 14 of 20)
   * - ``wps_top``
     - top-level
     - ``6e9d5fb``
     -
     - 26 of 30
     - 20 of 20
   * - ``wps_top``
     - top-level
     - ``451c16e``
     -
     - 26 of 30
     - 20 of 20
   * - ``wps_top``
     - top-level
     - ``5ba0df2``
     - ``mut-top``
     - 28 of 30
     - 20 of 20
   * - ``wps_top``
     - top-level
     - ``f9fd455``
     - ``mut-top-final``
     - 28 of 30
     - 20 of 20
   * - ``wps_top``
     - top-level
     - ``0674f52``
     - ``top-fn``
     - 28 of 30
     - 20 of 20
   * - ``wps_port``
     - top-level (in ``dut``)
     - ``6e9d5fb``
     -
     - 27 of 30
     - 18 of 20
   * - ``wps_port``
     - top-level and partition
     - ``451c16e``
     -
     - 27 of 30
     - 20 of 20
   * - ``wps_port``
     - top-level and partition
     - ``97acc40``
     - ``mut-port``
     - 29 of 30
     - 20 of 20
   * - ``wps_port``
     - top-level and partition
     - ``f9fd455``
     - ``mut-port-final``
     - 29 of 30
     - 20 of 20
   * - ``wps_port``
     - top-level and partition
     - ``0674f52``
     - ``port-fn``
     - 29 of 30
     - 20 of 20
   * - ``wps_top``
     - top-level, twelve runs
     - read channel
     - ``wps_top.function``
     - 28 of 30
     - 19 of 20
   * - ``wps_port``
     - top-level and partition, twelve runs
     - read channel
     - ``wps_port.function``
     - 29 of 30
     - 20 of 20

The partition bench catches four mutants that the top-level bench leaves.
The two control mutants change nothing at the pins of ``wps_top``, where the
fabric is reset with the port and discards every request of an aborted
port, but both change the partition's own ``req_`` outputs. The reopening
and stream mutants change the partition's engine and ``req_`` pins by a few
cycles. The two top mutants change the pins of ``wps_top`` by one
``clk_core`` cycle and by the value of ``STATUS.IDLE``.

.. list-table::
   :header-rows: 1
   :widths: 12 32 16 40

   * - level
     - change
     - run
     - check that fails
   * - port
     - ``wps_port_up.sv:231``, ``!aborted`` stuck at 1 in ``write_valid``
     - ``abort``
     - a second write after ``stat_aborted`` rose with one request in the
       register: the parser's write in the cycle after the abort
   * - port
     - ``wps_port_request.sv:78``, ``rst_n`` stuck at 1 in the reset of
       ``req_valid``
     - ``reset_core``
     - ``req_valid`` high during a core reset in which ``req_ready`` stays
       low
   * - port
     - ``wps_sync.sv:12``, engine-side synchronizer of ``ack`` stuck at 1
     - ``reset_core``, ``abort``
     - engine reset: the engine side opens 6.9 to 8.0 ns after a core reset
       with an engine reset inside it, before the acknowledge can reach it
       (8.9 ns)
   * - port
     - ``wps_async_fifo.sv:100``, ``!ram_valid`` stuck at 0 (upstream FIFO)
     - ``stream``
     - request stream: a word that arrives while the store stalls is no
       longer fetched into the empty FIFO output register, so the stream
       misses a cycle after the stall
   * - top
     - ``wps_port_buffer.sv:57``, ``direct`` stuck at 0 in ``out_valid``
       (port 4)
     - ``slices``, ``engines``
     - ROW into an idle port: every message of port 4 passes the buffer's
       output register, so its ROW reaches ``tx_data`` 6 ``clk_eng`` edges
       after the FIFO write that should have been
   * - top
     - ``wps_port.sv:338``, the upstream parser left out of the port's
       ``busy`` (port 4)
     - ``engines``
     - completion: ``STATUS.IDLE`` reads 1 while port 4 drops a message
       with no row held. A single read of ``STATUS`` missed it once reads
       went first at ``d468641``, because port 4 was then still writing
       its row's upstream data, so the run reads ``STATUS`` until the
       message's last beat

The runs are those that fail on a copy of the RTL changed by hand outside
the repository. Sign-off names the first run that fails: ``slices``,
``engines``, ``stream`` and, for the acknowledge mutant, ``reset_core`` at
``f9fd455``. Signoff counts
an extra bench only outside a release, so at a release the partition is
held to its figures with the top-level bench alone, 27 of 30 and 18 of 20 at
``97acc40``, ``f9fd455`` and ``0674f52``, which still pass both bars.

Each survivor below was followed from its line to the pins of its level,
and none of them changes them in any reachable state of an RTL simulation.
Each is left with the argument that it is equivalent.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - level
     - change
     - effect at the pins
   * - port
     - ``wps_port_link.sv:89``, bit 1 of the incremented ``drain_count``
       stuck at 1
     - none. The counter is cleared in every cycle outside ``DRAIN``, so it
       enters ``DRAIN`` at 0 and counts 0, 3, 2 instead of 0, 1, 2. It is
       only compared with 2, which it reaches in the same cycle, so the link
       leaves ``DRAIN`` at the same edge.
   * - top
     - ``wps_fifo_ram_128x64.sv:12``, write clock of the downstream FIFO
       macro of port 3 inverted
     - none in simulation. Address, data and enable come from registers on
       the rising edge of ``clk_core`` and hold for the whole cycle, so the
       macro stores the same words at the same addresses half a cycle
       earlier. The reader reads an address only after the write pointer,
       which moves at the next rising edge, has crossed to it, and the
       writer writes an address again only after the reader's pointer has
       passed it. In a netlist the change leaves the write port half a
       cycle of setup time, which only timing analysis would show. A
       netlist-level bench would not help, because the mutant check changes
       the RTL and simulates the RTL only, and the gate-level check runs the
       netlist without mutants.
   * - top
     - ``wps_scoreboard.sv:77``, bit 4 of a 10-bit sum forced to 0 before
       the comparison with 512
     - none. The change is at the input of Yosys's ``$ge``, on the finished
       10-bit sum, not inside the adder. For a 10-bit unsigned value the
       comparison with 512 is bit 9 alone, which the mutant does not change.
       The check's own proof did not end within its time limit.
   * - top
     - ``wps_port_request.sv:81``, the condition of the read register's
       field load inverted, in the logic of ``req_read_hold_port`` (port 6)
     - none. The register then takes ``read_hold_port`` in every cycle but
       the one in which ``read_valid`` is high, so it holds the value of the
       cycle before. ``read_hold_port`` is the row's ``upper_port``, which
       changes only when the sequencer takes a row, and ``read_valid``
       rises at the earliest three cycles after that, so the two values are
       equal at every read. The check's own proof did not end within its
       time limit.

Coverage
--------

With this bench, ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage`` reaches every line and branch that is not
excluded: 1,127 lines and 484 branches at the top, 628 lines and 318
branches in ``wps_port``. Before the exclusions the top reached 99.6% of its
lines and 99.4% of its branches. The exclusions below are the same in both
configurations, apart from the scoreboard, which only the top contains.
The partition bench adds no line or branch at the partition: its run at
``451c16e`` reports 100% of both by the top-level bench alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - reason
   * - ``wps_port_seq.sv:270``, ``default`` of the state case
     - the state takes only its twelve named values and resets to
       ``S_IDLE``
   * - ``wps_port_up.sv:179``, ``default`` of the state case
     - the state takes only its five named values and resets to ``P_HEAD``
   * - ``wps_scoreboard.sv:57``, the arm for an upper row wider than the
       row (top only)
     - a row depends on the row before it only when the widths are equal,
       and a barrier row carries upper width 0

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - id
     - test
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
  CTUs wide), the engine sends the SNAP just before that CTU's last LINE
  message, except in the first part of ``pictures``, where it follows the
  row's last LINE message as the specification also allows.
- Round robin continues from the last engine dealt when the enable mask
  changes at a barrier row, and waits for queue space rather than skipping
  a full port.
- The ``ENABLE`` mask is taken when a barrier row is dealt, so a write that
  lands while a barrier row waits for earlier rows takes effect at that
  row. The model then deals that row and every row after it again. The
  bench writes ``ENABLE`` only where no barrier row is about to be dealt.
- After a core reset the engines are reset before any row is sent. An engine
  reset counts for ``WAIT_RESET`` when it is applied while ``FLUSH`` is set,
  or when it starts with a core reset and ends no earlier than the core
  reset's minimum length.
- ``WAIT_RESET`` is expected for all eight ports after a core reset alone.
- A port reset while it holds no row is eligible for the next row at once.
- Words accepted while ``rst_core_n`` is low are taken as lost.
- Engines pulse ``progress`` only for their own rows, and a disabled engine
  pulses only while the mask that disables it is in effect.
- An engine side whose own reset ends while ``rst_core_n`` is low or
  ``FLUSH`` is set stays closed until the core side is out of it, because it
  opens only on the core side's acknowledge, and the core side does not act
  while it is in reset.
- With ``test_mode`` high and ``scan_en`` low, the block works as in
  functional operation with ``scan_clk`` as every clock, the resets included.
- A port that is still taking in a message is not idle, even when it drops
  the message and holds no row, so ``STATUS.IDLE`` reads 0 until the last
  payload beat of a dropped message has been taken. The interface defines
  ``stat_idle`` by rows, requests and reads only, and leaves this case open.
