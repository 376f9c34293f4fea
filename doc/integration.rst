Integration
===========

Corriedale-WPS is delivered as one hardened block, ``wps_top``. It contains
eight instances of the hardened engine port partition ``wps_port``
(``u_port0`` to ``u_port7``), seventeen fakeram_256x64 banks, and two
fakeregfile_128x64 FIFO macros in each partition. The block abuts the
engine cluster on its south edge and connects to the parser, the APB bus,
the clock and reset controllers and the tester on its north edge. The ports,
registers and reset behaviour are specified in the interface specification,
and the floorplan in the specification (Floorplan).

Outlines and layers
-------------------

Coordinates are in um from the south-west corner of the die. Both levels
are on the ASAP7 placement grid (rows of 0.27 um, sites of 0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - wps_port
     - wps_top
   * - die
     - 46.224 x 154.44
     - 460.08 x 255.96
   * - core
     - (0.432, 0.54) to (45.792, 153.9)
     - (2.16, 2.16) to (457.92, 253.8)
   * - signal routing
     - M2 to M6, cell pins on M1
     - M2 to M7, cell pins on M1
   * - signal pins
     - M5, north and south edges
     - M5, north and south edges
   * - power grid
     - M1 and M2 rails, M5 and M6 straps
     - as the partition in its own rows, M7 straps over the whole die, M8
       and M9 mesh
   * - supply pins
     - ``VDD``, ``VSS`` on M6, 29 horizontal straps each, 0.288 um wide,
       5.4 um pitch
     - ``VDD``, ``VSS`` on M9, 21 and 22 vertical straps, 1.6 um wide,
       21.6 um pitch
   * - obstruction in the abstract
     - M1 to M6 from x = 0.247 to 46.109, full height
     - no abstract yet

Partition p is placed R0 with its origin at (4.32 + 57.888 p, 4.32), so the
eight stand side by side along the south edge with channels of 11.664 um.
The top's M7 straps meet the partitions' M6 supply pins, and M7 is the only
signal layer that crosses a partition. The seventeen banks stand in one row
from y = 211.68 to 253.68.

Pins
----

The south edge carries the engine ports, engine 0 to 7 from west to east in
the engine cluster's order, with ``clk_eng[p]`` and ``rst_eng_n[p]`` among
engine p's pins. Each engine pin at the top lies at the x of the
matching pin of ``u_port<p>``, whose south edge is 4.32 um north of the die
edge, and every engine pin is 0.024 x 0.048 um on M5. Within an engine the
order is the one that the partition's pin placement chose, and the
partition's LEF and the top's final DEF give each pin's position.

.. list-table:: South edge, engine p (x from the die's west edge, plus 57.888 p)
   :header-rows: 1
   :widths: 50 50

   * - pins
     - x (um)
   * - ``clk_eng[p]``
     - 5.676
   * - ``eng<p>_progress``
     - 9.036
   * - ``eng<p>_rx_data[127:0]``
     - 9.132 to 21.804
   * - ``rst_eng_n[p]``
     - 9.324
   * - ``eng<p>_rx_valid``, ``eng<p>_rx_ready``
     - 11.052, 11.148
   * - ``eng<p>_tx_valid``, ``eng<p>_tx_ready``
     - 16.908, 19.116
   * - ``eng<p>_grant``
     - 21.900
   * - ``eng<p>_tx_data[127:0]``
     - 37.548 to 49.740

Every engine has 264 pins (133 inputs and 131 outputs), so engine p spans
5.676 + 57.888 p to 49.740 + 57.888 p.

The north edge carries the parser, APB, ``clk_core``, ``pclk``,
``scan_clk``, ``rst_core_n``, ``presetn``, ``test_mode`` and ``scan_en``,
all between x = 190.09 and 269.96 (the centre of the die within 40 um),
above the dispatcher and the registers. ``scan_in[35:0]`` and
``scan_out[35:0]`` are spread along the north edge from x = 31.0 to 448.3.
The east and west edges carry no pins.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 1% inside ``wps_port`` from its M6 pins and 2% in
``wps_top`` from its M9 pins to its own cells, the banks and the partition
pins. The 3% is counted from the block's M9 pins, so the chip grid that
feeds them needs an allowance of its own. Macro power is assumed at 3 mW per
256x64 bank and 2 mW per FIFO macro, since the macros have a typical view
only, so the power and drop figures are estimates. The measured figures are
under Figures.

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

Ten test clock muxes at the top, one at the root of ``clk_core``, of each
``clk_eng[p]`` and of ``pclk``, select ``scan_clk`` while ``test_mode`` is
high. ``clk_core`` runs through the top's tree to the partitions'
``clk_core`` pins. Each ``clk_eng[p]`` runs from its pin through its test
mux and one clock buffer to the ``clk_eng`` pin of ``u_port<p>``, whose own
tree reaches its registers. The limits are 350 ps of insertion inside a
partition for either clock, 600 ps for ``clk_core`` from the top pin to the
partitions' registers, 80 ps of skew within a port and 100 ps for
``clk_core`` across both levels. The trees as built are given under
Figures.

Every register resets synchronously, so every clock must run while its reset
is applied. ``test_mode`` is static and may change only while the clocks are
stopped.

Resets
------

Each reset is asynchronous at its pin and active low, and is synchronised
in its own domain. What each reset clears alone, and the flush procedure,
are given in the interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum low time
     - clears
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (71 ns)
     - the dispatcher, scoreboard, store tags, held requests, commit counts,
       fabric, registers and the core side of every port; each engine side
       then holds ``tx_valid``, ``rx_ready`` and ``grant`` low until its own
       engine reset
   * - ``rst_eng_n[p]``
     - 8 ``clk_eng[p]`` cycles
     - the engine side of port p, and aborts the rows that port p holds
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - the APB side of the register handshake
   * - ``FLUSH`` (register bit)
     - 64 ``clk_core`` cycles
     - as ``rst_core_n``, except the registers

After a core reset or a flush, every enabled engine must be reset before it
takes rows again. The block holds that engine's interface idle until then.

Test
----

``test_mode`` and ``scan_en`` are high in shift, and ``scan_clk`` then
drives every register through the test clock muxes. In shift the resets
bypass their synchronisers. Every register is a scan flop with a QN output
only, so a chain of odd length inverts. Each chain stays on one clock tree
and runs from ``scan_in[c]`` to ``scan_out[c]`` at the top, without passing
between levels. The partition's four chains are its ``scan_in[3:0]`` and
``scan_out[3:0]``, which the top connects to its ports as below. Lengths
were traced on the netlists of r26 and r48.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 15 15

   * - top chain
     - registers
     - tree in func
     - flops
     - inverts
   * - 0, 1, 2
     - the top's
     - ``clk_core``
     - 1,477 each
     - yes
   * - 3
     - the top's
     - ``pclk``
     - 61
     - yes
   * - 4 + 4p
     - chain 0 of port p
     - ``clk_core``
     - 2,049
     - yes
   * - 5 + 4p
     - chain 1 of port p
     - ``clk_core``
     - 2,050
     - no
   * - 6 + 4p
     - chain 2 of port p
     - ``clk_eng[p]``
     - 235
     - yes
   * - 7 + 4p
     - chain 3 of port p
     - ``clk_eng[p]``
     - 236
     - no

A partition holds 4,570 scan flops and the top 4,492 of its own, 41,052 in
all. The longest chain takes 2,050 shift cycles, 20.5 us at 100 MHz.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's own port
registers, not from the clock pin. Every engine, parser and APB signal is
registered inside the block. The derivation, and the partition's own
budgets, are in the constraints chapter (Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 20 22

   * - ports
     - mode
     - input and output delay
     - driver
     - load
   * - ``eng<p>_*``
     - func
     - 450 ps against ``clk_eng[p]``
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``parser_*``
     - func
     - 550 ps against ``clk_core``
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``apb_*``
     - func
     - 5 ns against ``pclk``
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - func
     - 400 ps against the chain's clock (4 ns for chain 3 on ``pclk``)
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - resets
     - func
     - none, bounded to 1111 ps from the pin inside the block
     - BUFx4_ASAP7_75t_R
     -
   * - every port
     - shift
     - 4 ns against ``scan_clk``
     - BUFx4_ASAP7_75t_R
     - 10 fF

At the abutment the engine cluster must meet the following.

* Its outputs into the block (``eng<p>_tx_ready``, ``_rx_data``,
  ``_rx_valid``, ``_progress``) reach the block's pins within 450 ps of the
  ``clk_eng[p]`` edge as it arrives at the block's port registers, and
  change no earlier than that arrival.
* It captures the block's outputs (``eng<p>_tx_data``, ``_tx_valid``,
  ``_rx_ready``, ``_grant``) with at most 450 ps of wire and setup before
  the next edge at the block's registers, and needs no hold time beyond
  that edge.
* Because both budgets count from the block's registers, the engine
  cluster's own boundary registers must be clocked within its margin of the
  block's. ``clk_eng[p]`` reaches those registers 301.7 to 396.1 ps after
  the block pin at SS (r62), and any difference comes out of the 450 ps.
* Each output of the block drives at most 5 fF, and each input is driven
  no weaker than ``BUFx4_ASAP7_75t_R``.

The partition is timed with 500 ps on its engine pins, so the top's port
buffer and the 4.32 um of wire from the die edge have 50 ps.

Timing exceptions
-----------------

The committed SDC files hold the exceptions below, each with its reason
written above it. Those marked flow are read only by the implementation
flow: the top's ``wps_top.flow.sdc``, and a section of ``wps_top.func.sdc``
that applies only when ``SIGNOFF_MODE`` is not set. What covers each one is
given in the constraints chapter (Exceptions).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - exception
     - reason
   * - both
     - case analysis on ``test_mode`` and ``scan_en``, 0 in func, 1 in
       shift
     - static test inputs that select the mode
   * - wps_port
     - max delay 1111 ps without clock latency, and no hold check, between
       ``clk_core`` and ``clk_eng``
     - every path between the two is a Gray pointer or count or a status
       level into a two-flop synchroniser
   * - wps_port
     - the same from ``rst_eng_n``
     - raw engine reset into the partition's reset synchroniser
   * - wps_top
     - the same from ``rst_core_n``, ``presetn`` and ``rst_eng_n[*]``, with
       no input delay
     - raw resets into reset synchronisers (the engine resets inside the
       partitions)
   * - wps_top
     - the same between ``pclk`` and ``clk_core``
     - request and acknowledge handshake with held data
   * - wps_top, flow
     - multicycle of 9 for setup and 8 for hold from ``scan_en`` and
       ``test_mode``, a 9,999 ps bound and no hold check from them to
       ``pclk``, and ``test_mode`` held at 0 after the clock tree
     - the test inputs change only in test, against the 10 ns
       ``scan_clk``
   * - wps_top, flow
     - no hold check from the engine inputs
     - their budget counts from registers inside the partitions, which the
       top sees only through the partition's clock pin; flat timing of both
       levels checks these paths

Every SDC file sources the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, and the ``func`` files must be read with
``SIGNOFF_MODE`` set to give the signed-off reading. A chip-level timing
session needs both.

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/views`` from
their final databases: layout, LEF abstract, Liberty at SS, TT and FF,
netlist with scan, parasitics and the constraints of each mode. It then
reads the top's views back into a fresh OpenROAD session. The Views chapter
lists each file, what the read-back reads and what it leaves out. The
corners are SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V).

The memory macros are the kit's abstract models. The kit has no layout for
them, so the GDS holds them as empty cells, and their timing views are
typical only. Any timing or power that involves them is an estimate until
the real memories replace them.

Figures
-------

Release 1.0 is commit 7c0b8b3 (run r62). Run r68 then built both levels
again on the RTL whose partition request register takes reads first, with
the partition views whose input check arcs carry the partition's derates
(layouts and sign-off at 48545c2). The figures below are r68's, at SS
unless stated, with the own checks on one stitched SPEF. The block is not
signed off: the partition gives SIGNOFF PASS, the top SIGNOFF FAIL on a
setup and a slew miss, and SIGNOFF OPEN once both are on the pending
list.

.. list-table:: Clock trees as built
   :header-rows: 1
   :widths: 40 18 24 18

   * - item
     - limit
     - measured
     - run
   * - ``clk_eng`` insertion and skew, partition alone
     - 350 ps, 80 ps
     - 330.0 ps, 53.1 ps
     - r68
   * - ``clk_core`` insertion and skew, partition alone
     - 350 ps, 80 ps
     - 337.2 ps, 82.1 ps
     - r68
   * - ``clk_core`` from the top pin to the partitions' registers
     - 600 ps
     - 617.5 to 698.0 ps
     - r68
   * - ``clk_core`` skew inside a partition in place, and across both
       levels
     - 80 ps, 100 ps
     - 82.2 to 85.2 ps, 291.7 ps
     - r68

.. list-table:: Level figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - limit
     - wps_port (r68)
     - wps_top (r68)
   * - hold buffers, share of standard-cell area
     - under 8% (port), under 10% (top)
     - 1,097 cells, 109.9 of 3,505.6 um2, 3.14%
     - 2,878 cells, 274.8 of 4,410.1 um2, 6.23%
   * - SLVT cells
     - at most 25%
     - 6.97%
     - 11.78%
   * - static IR drop
     - 1% (port), 2% (top)
     - 0.55%
     - 0.80%
   * - power at TT, workload run (estimate)
     -
     - 17.5 mW
     - 243.2 mW (partitions counted with 17.5 mW each)
   * - sign-off
     - SIGNOFF PASS
     - PASS
     - FAIL, OPEN with the pending list; see the README

Open items
----------

The block is not signed off. Every miss stands in the pending list of the
sign-off configuration with its figure, and the README lists them by class.
Those that touch integration are:

* in the partition, ``clk_core`` skew of 82.1 ps at SS against the 80 ps of
  the specification and a Gray-bus spread of 207.9 ps against 200 ps (the
  project's own checks; sign-off passes);
* setup at the top, -23.3 ps on two scoreboard compares fed by the
  partitions' ``prog_count`` outputs, and six compare inputs at 323.3 ps
  of slew against 320 ps;
* the engine clocks' ports at the top, which sign-off times from the clock
  port, because its mean clock arrival leaves the partitions' registers
  out (a tool limitation): the engine inputs' hold (-262.5 ps at SS) and
  the engine clocks' scan outputs' setup in func (-47.7 ps). Flat timing
  of both levels counts these budgets from the partitions' registers and
  finds them met in func (engine inputs' hold +61.7 ps at SS, +19.9 ps at
  FF; scan outputs' setup +338.2 ps). In shift the engine inputs read
  -0.1 ps at FF there, because the ECO stage lengthens each engine mux's
  ``scan_clk`` chain (by 3 to 7 tree buffers) so that the engine outputs
  meet their shift budgets, which delays the partitions' ``clk_eng``
  registers in shift only;
* flat timing's other misses, on one stitched SPEF of the block: shift
  hold -199.0 ps at FF on the partitions' own engine-to-core crossings (r68);
* the top's descriptor nets reach the partitions' input pins with up to
  1 ns of transition at SS (a session figure on r68), and flat timing
  found func setup -390.4 ps at SS on ``desc_data[44]`` into the
  partitions' queues in r67. The
  partition's views now give every data input a slew limit and time its
  checks at the pin's transition (Views chapter), but the top has not been
  built on them: r68's routed top after its first ECO round has 342
  partition pins on 104 nets over their limit at SS;
* ``clk_core`` skew across levels at the top (291.7 ps against 100),
  insertion to the partitions' registers (698.0 ps against 600) and skew
  inside each placed partition (82.2 to 85.2 ps against 80), all with the
  top's clock wire into the partitions, and the partition's own skew.
