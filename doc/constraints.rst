Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``:
``wps_port.func.sdc``, ``wps_port.shift.sdc``, ``wps_top.func.sdc`` and
``wps_top.shift.sdc``. Times are in picoseconds and loads in femtofarads, the
units of the ASAP7 libraries. Every file is arranged in the same order:
clocks, derates, case analysis, drivers and loads, port budgets by interface,
then the exceptions, each with its reason written above it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - clock
     - defined on
     - period (ps)
     - modes
   * - ``clk_core``
     - port ``clk_core`` (both levels)
     - 1111
     - func
   * - ``clk_eng_0`` .. ``clk_eng_7``
     - top ports ``clk_eng[p]``
     - 1111
     - func
   * - ``clk_eng``
     - partition port ``clk_eng``
     - 1111
     - func
   * - ``pclk``
     - top port ``pclk``
     - 10000
     - func
   * - ``scan_clk``
     - top port ``scan_clk``, and both partition clock ports
     - 10000
     - shift

Every clock has an uncertainty of 35 ps for setup and 10 ps for hold. The
timing derate is 0.95 early and 1.05 late on cells and nets, and 0.90 and
1.10 on the cell delays of ``fakeregfile_128x64`` and ``fakeram_256x64``,
which have a typical view only. The engine clocks are constrained at their
fastest rate, since the engine cluster may run them anywhere up to 900 MHz.

In ``func``, sign-off holds ``test_mode`` and ``scan_en`` at 0 by case
analysis. The same file serves the implementation flow, where the case
analysis is left out (it is applied only when ``SIGNOFF_MODE`` is set), so
that the scan paths, which lie on the functional clock trees, get their hold
repair in the same run. There the two inputs have 400 ps against
``clk_core``. At the top, where ``scan_en`` fans out across the whole die,
their paths also get nine ``clk_core`` periods for setup (and hold at the
launching edge), because they change only in test, against the 10 ns of
``scan_clk``. Without this the flow saw 508 failing endpoints, all of them
on the ``scan_en`` and ``test_mode`` trees, and spent its repair on them.

In ``shift``, both are held at 1, ``scan_clk`` is the only clock, and every
port has 4000 ps in and out against it.

Port budgets
------------

Input and output delays count from the mean arrival of the clock at the
registers (``at_mean_arrival`` from the sign-off helper), so a budget is the
time that the logic outside the level may use, after the clock edge, without
the insertion delay. The maximum is given below. The minimum is 0 everywhere,
which takes the launching register on the other side to switch no earlier
than the mean arrival.

The top's budgets are those of the requirements. Engine outputs carry 5 fF,
every other output 10 fF, and every input, the clocks included, is driven by
``BUFx4_ASAP7_75t_R``.

.. list-table:: wps_top, func
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - in (ps)
     - out (ps)
   * - ``engP_*``
     - ``clk_eng_P``
     - 450
     - 450
   * - ``parser_*``
     - ``clk_core``
     - 550
     - 550
   * - ``apb_*``
     - ``pclk``
     - 5000
     - 5000
   * - ``scan_in``, ``scan_out`` [0..2] and the partitions' chains 0, 1
     - ``clk_core``
     - 400
     - 400
   * - partitions' chains 2, 3
     - ``clk_eng_P``
     - 400
     - 400
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 4000
     - 4000
   * - ``rst_core_n``, ``rst_eng_n[P]``
     - ``clk_core``, ``clk_eng_P``
     - 400, 450
     -
   * - ``presetn``
     - ``pclk``
     - 400
     -

The partition's budgets follow from the floorplan. Its north pins meet either
the fabric's port registers in the band just above the partition or, for
``prog_*`` and ``grant_count``, the scoreboard at the die centre, up to
230 um away with no register between. The estimates used are those of the
slow corner: 55 ps clock-to-output of a register, 150 ps for 230 um of
repeated M5 and M6 wire with its drivers, 40 ps for a short hop with a port
buffer, 15 ps of setup, and the 100 ps of ``clk_core`` skew allowed across
the two levels. A level's share of the 1076 ps left after uncertainty is the
period less its budget.

.. list-table:: wps_port, func
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - clock
     - in (ps)
     - out (ps)
   * - ``desc_*``, ``req_*``, ``rsp_*``, ``cfg_*``, ``stat_*``
     - core
     - 400
     - 400
   * - ``prog_*``
     - core
     -
     - 850
   * - ``grant_count``
     - core
     - 400
     -
   * - ``eng_*``
     - eng
     - 500
     - 500
   * - ``scan_in``, ``scan_out`` [0, 1]
     - core
     - 400
     - 400
   * - ``scan_in``, ``scan_out`` [2, 3]
     - eng
     - 400
     - 400
   * - ``test_mode``, ``scan_en`` (flow only)
     - core
     - 400
     -

The derivations are as follows.

* Local channels. The top's side needs 55 + 40 + 100 = 195 ps (register,
  hop, skew), or 195 + 15 of setup for an input to the top. 400 ps leaves
  the top about 190 ps of margin and the partition 676 ps, ample for a
  boundary register.
* ``prog_*``. The top's side is the wire to the centre (150 ps), the
  scoreboard's compare of the eight counts and its grant register (setup
  15 ps) and the skew (100 ps). With 850 ps the compare has 585 ps, and the
  partition has 226 ps (less 35 ps of uncertainty) from its clock to the pin,
  enough for a register next to the north edge, whose own share is about
  100 ps. The one-cycle compare is the block's tightest path, so the
  partition gives up the margin.
* ``grant_count``. The scoreboard's register (55 ps), the wire (150 ps), the
  skew (100 ps) and 5% of that for variation make 320 ps, rounded up to
  400 ps. The partition has 676 ps for its stepping grant register.
* ``eng_*``. The top's 450 ps, plus the top's port buffer and the few
  microns from the die edge to the partition pin (30 ps) and 20 ps of margin,
  since the top pins lie straight below the partition pins.
* Scan ports in func. They carry the last flop of a chain or feed the first.
  400 ps covers a chain end anywhere in the partition and the wire through
  the top.

The partition's inputs are driven by ``BUFx4_ASAP7_75t_R``, as the top's
port buffers drive them, and its outputs carry 5 fF, the input of a top-level
buffer and a short wire. The partition's timing views are written without the
driving cell, because ``write_timing_model`` would count that cell into every
arc, and one view for each corner serves both modes, since it is written with
``test_mode`` and ``scan_en`` free.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - level
     - exception
     - reason
   * - both
     - ``set_case_analysis`` on ``test_mode`` and ``scan_en``, 0 in func and
       1 in shift
     - static test inputs, which select the functional clocks and D inputs
       in func and ``scan_clk`` and the SI inputs in shift
   * - wps_port
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_core`` and ``clk_eng``, both
       ways
     - asynchronous clocks, and every path between them is a FIFO pointer, the
       progress or grant Gray count, or a status bit into a ``wps_sync``
   * - wps_top
     - the same between ``pclk`` and ``clk_core``, both ways
     - request and acknowledge handshake with held data in ``wps_regs``
   * - both
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_eng_n``
       (``rst_eng_n[*]``) and ``presetn``
     - raw resets, asynchronous to their clocks, sampled by a
       ``wps_reset_sync``
   * - wps_top, flow only
     - ``set_multicycle_path`` of 9 for setup and 8 for hold from
       ``scan_en`` and ``test_mode``
     - test inputs, which change only against ``scan_clk`` (10 ns); sign-off
       holds them by case analysis instead

Each crossing is bounded to one period of the destination clock, and never
more than 1111 ps, so a crossing into ``pclk`` is also bounded to 1111 ps.
The bound is taken without clock latency, so it is a pure wire and logic
delay between the two registers. The bit-to-bit spread of the Gray buses is
not an SDC constraint and is measured by the project's own script.

A bound from an input port counts the port's input delay, so each raw reset
has an input delay well inside 1111 ps: 400 ps for ``rst_core_n`` and
``presetn``, and the engine interface's 450 ps for ``rst_eng_n``. An input
delay of 4000 ps on ``presetn``, as on the APB signals, had left its path
3.1 ns over the bound.

In shift, the resets bypass their synchronisers (``test_mode`` is 1) and are
timed as plain inputs at 4000 ps.

Shift-mode hold in the flow
---------------------------

In shift mode ``scan_clk`` reaches every register through the functional
trees, so the crossings that are asynchronous in func get a same-edge hold
check. The flow times only the functional mode, so after the clock tree it
lifts the functional hold exceptions between ``clk_core`` and ``clk_eng`` in
the partition, and between ``pclk`` and ``clk_core`` at the top, and its hold
repair then covers the shift-mode check as well. The setup bounds stay.
Sign-off reads the committed SDC files with their exceptions in place.

At the top, chains of delay cells balance the test clocks after the tree is
built, sized from a probe clock on ``scan_clk``. In shift an engine clock
pin can lag its partition's ``clk_core`` pin, which the partition's shift
constraints (both pins on one clock) don't allow, so the ``clk_core`` mux's
``scan_clk`` input is delayed until no engine pin lags, and each engine
mux's ``scan_clk`` input until its pin is within half a delay cell of the
``clk_core`` pin. The functional engine clocks keep their short path. A
chain after the ``pclk`` mux brings the ``pclk`` registers to the mean
``clk_core`` arrival in both modes.
