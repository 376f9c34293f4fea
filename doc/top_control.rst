Top-level control
=================

Dispatcher
----------

``wps_dispatch`` turns the parser's descriptor words into ``wps_pkg::desc_t``
descriptors and deals them to the ports. It has four register stages: a
two-word input buffer, the slice state and the geometry of the last accepted
row, a head register that holds one decoded row, and the descriptor register
``desc_data``, which all eight ports share, with one ``desc_valid`` per port.

The input buffer takes one word per cycle. ``parser_ready`` is a register,
high when the buffer will have a free word in the next cycle and at least one
port is eligible. A word leaves the buffer when the head register is free. A
slice descriptor updates the slice state. A row descriptor that passes the
checks of the interface specification is decoded into the head register, and
any other word is dropped and sets ``desc_error``, which only ``rst_n``
clears. A row is a barrier row when it is the first row since ``rst_n`` or
when its first column, width or CTU size differs from the last accepted row.
A barrier row has ``above`` and ``above_right`` cleared before the context
source is derived, so it has ``ctx_snapshot`` 0, ``no_upper`` 1, ``upper`` 0
and zero ``upper_port``, ``upper_base`` and ``upper_width``. An HEVC row one
CTU wide never loads a snapshot, even with ``above_right`` set, because the
row above it does not capture one.

A row is dealt from the head register only into an empty descriptor
register, to the port held in a registered round-robin pointer. ``seq`` is
the count of rows dealt, ``base`` is the port's running width sum, and the
``upper_`` fields are copied from the descriptor register, which still holds
the row dealt before. The port's base is advanced in the cycle after the deal,
before its next row can be dealt.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - ``clk_core`` cycles
   * - parser transfer to ``desc_valid``, row not a barrier, descriptor register empty
     - 2
   * - descriptor transfer to the next ``desc_valid``
     - 1, so at most one row every 2 cycles
   * - barrier row in the head register to its earliest ``desc_valid``
     - 4
   * - descriptor transfer to the first cycle in which ``all_idle`` is believed
     - 3

A barrier row waits until the descriptor register is empty, ``all_idle`` is
high, every row dealt has finished, and three cycles have passed since the
last descriptor transfer and since the barrier row reached the head register.
A port's rows have finished when its ``prog_count`` equals its base, the sum
of the widths of the rows dealt to it (mod 1024), or when the port is
aborted. The comparison is registered (``rows_finished``). Progress can lag a
port's upstream messages by any time, so a port can be idle with pulses still
due. Once a port holds no row, at most one row's pulses are due, so the
10-bit counts compare without ambiguity. The port's ``stat_idle`` and
the top's ``all_idle`` are both registers, so ``all_idle`` can stay high for
two cycles after a port takes a row. The wait covers those two cycles with
one to spare, and the top must keep ``all_idle`` within that latency.
``rows_idle`` is low during the same wait and until every row dealt has
finished, so ``STATUS.IDLE`` never reads high while a dealt row is on its way
into a port or a progress pulse is still due.

A port is eligible when its bit of the enable mask is set and its
``port_aborted`` input is low. The mask follows ``enable`` before the first
row after ``rst_n`` and while a barrier row waits, and is held from the deal
of the barrier row until the next barrier row. Each port's ``cfg_enable``
comes from ``port_enable``, which follows ``enable`` before the first row
and takes the mask at the deal of each barrier row. A port dropped from the
mask therefore keeps taking its engine's messages and progress until then,
when every row dealt to it has finished. The top drives
``port_aborted`` with each port's ``stat_aborted``, which takes effect at
once (after one register). The round-robin pointer
starts at port 0 after ``rst_n`` and moves to the first eligible port after
the one last dealt. With no eligible port, ``parser_ready`` falls, and a
barrier row waits until ``enable`` names an eligible port.

``barrier_wait`` is high while a barrier row is in the head register.
``rows_dealt`` is the 16-bit count of rows dealt since ``rst_n``. In the
cycle after each deal ``deal_valid`` and ``deal_seq`` give the dealt row's
``seq`` to the snapshot store, for the tag lapse.

Register interface
------------------

``wps_regs`` holds the registers of the interface specification in
``clk_core`` and serves the APB bus in ``pclk``. Each transfer crosses as one
four-phase request and acknowledge handshake. The ``pclk`` side raises
``request`` at the end of the setup phase and holds the address, the write
flag and bits 8:0 of the write data in registers until the handshake ends.
The ``clk_core`` side sees ``request`` through ``wps_sync``, performs the
access in one cycle, captures the read data and the error flag in registers
and raises ``acknowledge``. The ``pclk`` side sees ``acknowledge`` through
``wps_sync``, registers the result on ``apb_prdata``, ``apb_pslverr`` and
``apb_pready``, and drops ``request``. It raises no new request until it has
seen ``acknowledge`` low.

An access to an address that is not listed, including one not aligned to a
word, and a write to any register other than ``CTRL``, completes with
``pslverr`` and changes nothing. The address is decoded in full, so the
aliases of the 12-bit space are errors.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transfer (``pclk`` 100 MHz, ``clk_core`` 900 MHz)
     - ``pclk`` cycles
   * - setup phase to the end of the transfer, after an idle cycle
     - 5 (3 wait states), 6 when a synchronizer stage goes metastable
   * - back to back, the next setup phase in the cycle after ``pready``
     - 6
   * - the write performed in ``clk_core``, counted from the setup phase
     - within 2

The ``clk_core`` side of the handshake is the ``request`` synchronizer and the
``acknowledge`` register, which ``rst_n`` clears. The read result is not
reset, so a core reset never changes it while ``pclk`` may be sampling it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect on a transfer
   * - ``presetn``
     - ``request``, ``apb_pready`` and ``apb_pslverr`` fall. A request that
       ``clk_core`` had already seen is performed once and acknowledged,
       then the acknowledge falls, all within the 4 ``pclk`` cycles of the
       minimum reset, so the first transfer after the reset starts from an
       idle handshake.
   * - ``rst_n``, before the access
     - no access is performed while ``rst_n`` is low. ``request`` stays high,
       so the access is performed after the reset and the transfer then
       completes, with its write applied to the reset registers.
   * - ``rst_n``, after the access
     - if ``pclk`` has not yet seen the acknowledge, the reset clears it, the
       access is performed again after the reset and the transfer completes
       after it. If ``pclk`` has seen it, the transfer completes up to 3
       ``pclk`` cycles into the reset and its write is then cleared by the
       reset, as for a write that completed just before it.

Both cases need the minimum reset lengths of the interface specification. A
``presetn`` shorter than 4 ``pclk`` cycles can let the acknowledge of an
abandoned request arrive after the reset, and a ``clk_core`` reset shorter
than about 40 cycles can let a released request be performed once more.
