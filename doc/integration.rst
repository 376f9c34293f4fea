Integration
===========

Corriedale-WPS is delivered as one hardened block, ``wps_top``, which
contains eight instances of the hardened engine port partition ``wps_port``,
seventeen fakeram_256x64 banks at the top and two fakeregfile_128x64 FIFO
macros in each partition. It abuts the engine cluster on its south edge and
connects to the parser, the APB bus and the clock and reset controllers on
its north edge. The ports, registers and reset behaviour are specified in
the interface specification, and the outline and pin placement in the
specification. Measured results are kept in ``runs/`` and the README.

Hand-off views
--------------

``make handoff`` builds every level from the checkout and writes its views
under ``build/handoff/wps_port/`` and ``build/handoff/wps_top/``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - view
     - file (LEVEL is wps_port or wps_top)
     - note
   * - layout
     - ``LEVEL.gds``
     - the top's GDS contains the partitions
   * - physical abstract
     - ``LEVEL.lef``
     - pins, obstructions and supply pins (M6 for wps_port, M9 for wps_top)
   * - timing abstract
     - ``LEVEL.MODE.CORNER.lib``
     - MODE is ``func`` or ``shift``, CORNER is SS, TT or FF
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - one file per mode
   * - netlist
     - ``LEVEL.v``
     - the routed netlist, with the partitions and macros as instances
   * - parasitics
     - ``LEVEL.spef``
     - ASAP7 has one RC corner

The corners are SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V). The memory
macros are the kit's abstract models. The kit has no layout for them, so the
GDS holds them as empty cells, and their timing views are typical only. Any
timing or power that involves them is an estimate until the real memories
replace them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - port
     - source
     - frequency
     - relation
   * - ``clk_core``
     - SoC clock controller
     - 900 MHz
     - asynchronous to all others
   * - ``clk_eng[p]``
     - engine cluster's divider of engine p
     - 100 to 900 MHz
     - asynchronous to all others
   * - ``pclk``
     - APB clock
     - 100 MHz
     - asynchronous to all others
   * - ``scan_clk``
     - tester
     - 100 MHz
     - replaces every clock while ``test_mode`` is high

Every clock must run while its reset is applied. ``test_mode`` is static and
may change only while the clocks are stopped.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 50 50

   * - item
     - limit
   * - ``clk_eng`` insertion delay, partition pin to port flops
     - 350 ps
   * - ``clk_core`` insertion delay, top pin to port flops
     - 600 ps, of which at most 250 ps to the partition pin and 350 ps
       inside the partition
   * - skew within one port, each clock
     - 80 ps
   * - ``clk_core`` skew across both levels
     - 100 ps, so the eight partition pins are reached within 20 ps of each
       other

Resets
------

Each reset is asynchronous at its pin and active low. Its effect alone, and
the flush procedure, are given in the interface specification under Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - reset
     - minimum low time
     - clock that must run
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (71 ns)
     - ``clk_core`` and every enabled engine clock
   * - ``rst_eng_n[p]``
     - 8 ``clk_eng[p]`` cycles
     - ``clk_eng[p]`` and ``clk_core``
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk``
   * - ``FLUSH`` (register bit)
     - 64 ``clk_core`` cycles
     - as ``rst_core_n``

After a core reset or a flush, every engine must be reset before it takes
rows again. The block holds the engine's interface idle until then.

Engine cluster pins
-------------------

The engine ports are on the south edge, on M5, in the engine cluster's pin
order with engine 0 at the west. Each engine's ``eng<p>_*``, ``clk_eng[p]``
and ``rst_eng_n[p]`` lie within the span of partition ``u_port<p>``, whose
pins they face 4.05 um away.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - engine
     - span from the die's west edge (um)
     - pins
   * - 0
     - 3.888 to 50.112
     - 264
   * - 1
     - 61.776 to 108.000
     - 264
   * - 2
     - 119.664 to 165.888
     - 264
   * - 3
     - 177.552 to 223.776
     - 264
   * - 4
     - 235.440 to 281.664
     - 264
   * - 5
     - 293.328 to 339.552
     - 264
   * - 6
     - 351.216 to 397.440
     - 264
   * - 7
     - 409.104 to 455.328
     - 264

The die is 459.216 x 229.77 um. The parser, APB, clock, reset (other than
the engines') and test ports are on the north edge.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers.
Every engine, parser and APB signal is registered inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - ports
     - mode
     - input and output delay
     - driver
     - load
   * - ``eng<p>_*``
     - func
     - 450 ps against ``clk_eng[p]``
     - BUFx4
     - 5 fF
   * - ``parser_*``
     - func
     - 550 ps against ``clk_core``
     - BUFx4
     - 10 fF
   * - ``apb_*``
     - func
     - 5 ns against ``pclk``
     - BUFx4
     - 10 fF
   * - every port
     - shift
     - 4 ns against ``scan_clk``
     - BUFx4
     - 10 fF

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high and ``scan_clk`` drives
every register through the ten test clock muxes at the top, one at the root
of ``clk_core``, of each ``clk_eng[p]`` and of ``pclk``. The block has 36
chains, each from a ``scan_in`` port to the ``scan_out`` port of the same
number. Every register is a scan flop with only a QN output, so each chain
inverts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - chains
     - registers
   * - 0 to 2
     - the top's registers on ``clk_core``
   * - 3
     - the top's registers on ``pclk``
   * - 4+4p and 5+4p
     - port p's registers on ``clk_core``
   * - 6+4p and 7+4p
     - port p's registers on ``clk_eng``

Physical limits
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - limit
   * - hold buffers
     - under 8% of standard-cell area in each partition, under 10% at the
       top
   * - SLVT cells
     - at most 25% of cells at each level
   * - static IR drop
     - 1% of the supply inside ``wps_port`` and 2% in ``wps_top``, which
       add to 3% per rail
   * - routing layers
     - M1 to M6 in ``wps_port`` and M1 to M7 in ``wps_top``, with M8 and M9
       for power only
   * - macro power assumed
     - 3 mW per 256x64 bank, 2 mW per FIFO macro

The block's supply pins are on M9. The 3% is counted from those pins, so
the chip grid that feeds them needs an allowance of its own.
