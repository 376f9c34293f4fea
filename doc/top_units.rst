Top-level units
===============

The top level ``wps_top`` holds the ten test clock muxes, the reset
synchronizers, the eight port partitions and six units in ``clk_core``: the
dispatcher (``u_dispatch``), the registers (``u_regs``), the progress
scoreboard (``u_scoreboard``), the snapshot store (``u_snapshot``), the line
store (``u_line``) and the port fabric (``u_fabric``). This chapter describes
the internal structure of the scoreboard, the stores and the fabric. What is
seen at the ports is given in :doc:`interface`.

Clocks and resets
-----------------

Each functional clock passes through a ``wps_clock_mux`` at its root
(``u_clock_mux_core``, ``u_clock_mux_eng0`` to ``u_clock_mux_eng7``,
``u_clock_mux_pclk``), which selects ``scan_clk`` while ``test_mode`` is high.
``rst_core_n`` and ``presetn`` are synchronized by ``wps_reset_sync`` in their
own clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - reset
     - source
     - receivers
   * - core reset
     - ``rst_core_n``, two synchronizer stages
     - ``wps_regs``
   * - datapath reset
     - core reset and not ``FLUSH``, one distribution register
     - every port's ``rst_core_n``, dispatcher, scoreboard, both stores, fabric
   * - APB reset
     - ``presetn``, two synchronizer stages
     - APB side of ``wps_regs``
   * - engine reset
     - ``rst_eng_n[p]`` unsynchronized
     - ``u_port<p>``, which synchronizes it itself

The dispatcher's ``all_idle`` is a register that holds the AND of every
port's ``stat_idle`` and the fabric's ``idle``. ``STATUS.IDLE`` adds the
dispatcher's ``rows_idle``, which is high only when every port that is not
aborted has a progress count (``prog_count``) equal to the sum of the widths
of the rows dealt to it, and requires that no descriptor is offered to a
port.

Progress scoreboard
-------------------

For each port the scoreboard turns the row being granted and the upper port's
progress count into a grant target, registered as ``grant_count`` one
``clk_core`` cycle after the progress count changes. With
done = ``prog_count[upper_port]`` - ``upper_base`` (mod 1024), read as 0 when
it is 0 or 512 and above, the target is

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - target
   * - ``upper`` is 0
     - base + width
   * - done is 0, or 512 and above
     - base
   * - done reaches min(``upper_width``, width + 1)
     - base + width
   * - otherwise
     - base + done - 1

The row fields are static while a row is granted, so everything that depends
on them alone is registered in the cycle after they appear:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - value
   * - ``row_upper_base_inverted``
     - NOT ``upper_base``, used both for done and for the test done = 0
   * - ``row_full_limit``
     - -(``upper_base`` + min(``upper_width``, width + 1))
   * - ``row_offset``
     - base - ``upper_base`` - 1
   * - ``row_base``, ``row_end``
     - base, base + width
   * - ``row_active``
     - ``prog_row_valid`` and not ``stat_aborted``

The path in each cycle is an 8:1 multiplexer of the progress counts, three
10-bit adders side by side (the signs of done and of done minus the limit,
and the partial target count + ``row_offset``), a 10-bit equality test, a 3:1
select and the grant register. The progress and grant buses run between the
port boundary registers and the scoreboard without a top-level register.
While ``row_active`` is low the grant register keeps its value, so a target
never moves while the row fields change or after the port is aborted.

Port fabric
-----------

The fabric carries the store requests of the eight ports to the two stores
and the read words back. Each store performs at most one access per cycle,
and only one of its banks is enabled in that cycle.

Requests
~~~~~~~~

Writes and commits wait in one request register per port. Its data part
(linear address, slot, tag, ``req_last`` and the 64-bit data) is placed above
the port, and its control part (store, kind, hold fields and the valid bit)
at the centre. ``req_ready`` is high when the register is empty or is being
emptied in that cycle, so one port can issue a write every second cycle.

Reads come on a channel of their own (``req_read_``), which has no ready
signal. In the cycle in which ``req_read_valid`` is high the read goes
straight into the port's read burst register of the addressed store, which
holds the next linear address, the words left and the condition that the
burst waits for. A read therefore never waits for the port's held write or
for line-store traffic, and a read waiting in its burst register never blocks
the port's later writes. The latter matters for rows that depend on a row of
the same port, or on a row whose commits still sit behind the port's own
read. A port has at most one read outstanding, so its burst register is
always free when a read arrives.

The linear word address is computed when the request is accepted:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - store
     - linear address
     - bank
     - bank address
   * - snapshot
     - slot x 160 + word (0 to 1279)
     - bits 10:8 (0 to 4)
     - bits 7:0
   * - line
     - column x 24 + word (0 to 3071)
     - bits 11:8 (0 to 11)
     - bits 7:0

Hold rules
~~~~~~~~~~

A request takes part in arbitration only when it is eligible. Eligibility is
kept in a register per request, evaluated each cycle from the registered
store state, so a request that is held costs no arbiter cycle and never holds
the store.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - request
     - eligible when
     - first evaluated
   * - snapshot write
     - always
     - at once
   * - line write or commit, ``req_hold`` low
     - always
     - at once
   * - line write or commit, ``req_hold`` high
     - ``commit_count[req_hold_port]`` - ``req_hold_need`` lies in 0 to 511 (mod 1024)
     - one cycle after acceptance
   * - line read burst
     - as a line write, with ``req_read_hold``, ``req_read_hold_port`` and
       ``req_read_hold_need``, for every word of the burst
     - at once without hold, else one cycle after acceptance
   * - snapshot read burst
     - the slot is valid and its tag equals ``req_read_tag``
     - one cycle after acceptance

A commit-only request to the line store takes an arbiter cycle and enables
no bank. ``req_hold`` is ignored on snapshot requests, and a commit-only
request to the snapshot store is performed without effect.

Arbiters
~~~~~~~~

Each store has its own round-robin arbiter, which grants one word per cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - store
     - order
   * - line
     - one round robin over sixteen requesters, the eight request registers
       and the eight read bursts
   * - snapshot
     - read bursts ahead of writes, round robin within each group

Snapshot reads go first so that a load meets its cycle bound under any
amount of capture traffic. Two loads never compete, because the load of row
s+1 waits for the capture of row s, which the engine sends only after it has
received the whole CTX message of row s. A burst that is granted every cycle
produces one word per cycle with no gap, since its word count steps at the
grant and its address one cycle later, when the access stage has taken it.

Abort
~~~~~

While ``stat_aborted`` of a port is high, the fabric accepts and discards the
port's requests, clears its request register and ends both of its read
bursts. Words that were already granted are performed, and read words already
in the response pipeline are delivered.

Pipelines
~~~~~~~~~

Cycles are counted in edges of ``clk_core`` from the edge at which the port's
request register takes the request.

.. list-table:: Read path
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - register
     - place
   * - 0
     - port request register
     - inside the port
   * - 1
     - read burst register
     - centre
   * - 2
     - eligibility (snapshot, or line with hold)
     - centre
   * - 3
     - winner register
     - centre
   * - 4
     - access register
     - centre, drives the bank pins
   * - 5
     - bank read
     - SRAM
   * - 6
     - bank output register
     - beside each bank
   * - 7
     - centre register
     - centre
   * - 8
     - half register and per-port valid
     - one data register per store for ports 0 to 3 and one for ports 4 to 7
   * - 9
     - port input register
     - inside the port, after a 2:1 select between the stores at the pin

A line read without hold skips edge 2, so its first word reaches the port
input register at edge 8. Later words follow one per cycle when the burst is
not contended.

.. list-table:: Write path
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - register
     - place
   * - 0
     - port request register
     - inside the port
   * - 1
     - request register
     - data above the port, control at the centre
   * - 2
     - winner register (3 with hold)
     - centre
   * - 3
     - access register (4 with hold)
     - centre
   * - 4
     - bank write, commit count or slot tag (5 with hold)
     - SRAM and store state

Every path that crosses the die width starts and ends at a register: the
port request register to the request and burst registers, the request
register to the access register, the access register to the banks, the bank
output registers to the centre register, the centre register to the half
registers, and the half registers to the port input registers.

Snapshot load figures
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - interval
     - clk_core cycles
   * - slot tag written to first word in the port input register
     - 8
   * - slot tag written to last of 160 words in the port input register
     - 167
   * - port request register to last of 160 words, slot already valid
     - 168
   * - left for the port, against the 180-cycle bound
     - 12

These figures hold with any write traffic on the snapshot store.

Snapshot store
--------------

Five banks (``u_bank0`` to ``u_bank4``) hold eight slots of 160 words. Each
slot has a valid bit and a 16-bit tag, which are set from ``req_tag`` when the
write that carries ``req_last`` is performed, and cleared by the datapath
reset. A load waits for its slot to be valid with the expected tag. Writes to
a slot without ``req_last`` leave its valid bit and tag unchanged.

A tag lapses when the dispatcher deals a row whose ``seq`` maps to the same
slot and lies 256 or more rows after the tag (``seq`` - tag mod 65,536). The
cycle after the deal the store clears the slot's valid bit, unless a capture
sets the slot in the same cycle. A row that waits for its load holds back
every later row, which stays in a port queue or in the descriptor register
until it has loaded, so at most 8 x ``QUEUE_DEPTH`` rows (32, or 128 with
``QUEUE_DEPTH`` = 16) are dealt after it in that time. The row that a tag is
for has therefore loaded before the tag lapses, no tag lives through a wrap
of ``seq``, and a load can match only the capture of the row dealt just
before it.

Line store
----------

Twelve banks (``u_bank0`` to ``u_bank11``) hold 128 columns of 24 words. The
store keeps a 10-bit commit count per port, which steps by one when a write
with ``req_last`` or a commit-only request of that port is performed, and is
cleared by the datapath reset. The read path is registered beside each bank,
at the centre and once for each half, as in the read path table.
