r49: trial of a new top clock tree, at the tree and global route
================================================================

A second top clock tree was tried on a copy of r48's placement, on 4
threads, each trial in its own flow variant (branch ``top-clock``,
commits 71fd113 and 48d9453, kept in the history of main without their
files). It changes only the top's tree scripts. The ``clk_core`` and
``pclk`` test clock muxes become LVT ``AO21x2`` cells, each with a
``BUFx24`` root beside it. The partitions' ``clk_core`` pins leave the
tree builder's macro tree and get an H-tree of their own from a second
root. After the tree, measured ``BUFx12`` delay buffers move the register
tree until the middle of the top's register arrivals meets the middle of
the partitions' (pin arrival plus the view's clock-tree delay). Each SRAM
clock pin gets a buffer beside it, fed from next to its nearest register
leaf. The hold repair uses the ASAP7 hold cells.

Figures at the tree stage, with the stage's own M5 clock-wire estimate,
against the scripts of 6e9d5fb on the same placement (t0). Times are in
ps at SS; the rows marked "own check" come from ``check-clock-tree-top``
on an estimated SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - t0
     - new tree
   * - partition ``clk_core`` pins
     - 340 to 363
     - 273 to 275
   * - partition registers (pin and view)
     - 552 to 641
     - 484 to 554
   * - top registers
     - 638 to 735
     - 471 to 545
   * - SRAM clock pins, worst slew
     - 736 to 833, 348
     - 530 to 568, 29
   * - own check: across levels (limit 100)
     - 366
     - 157
   * - own check: to partition registers (limit 600)
     - 603.5
     - 548.7
   * - own check: skew inside a partition (limit 80)
     - 135.7
     - 132.7
   * - worst setup, worst hold at FF
     - +23.6, +7.1
     - +2.1, +10.0
   * - hold buffers, share of cell area
     - 4,135, 7.06%
     - 1,306, 3.20%

Without the hold cells the new tree needed 2,508 hold buffers (4.36%), so
about two fifths of the cut come from the tree.

At global route (new tree only) there was no overflow, and setup repair
brought the scoreboard's ``prog_`` compare from -201 ps to 0, but hold
repair stopped at -30.3 ps at SS (RSZ-0064) on scan-in hops into
``u_fabric.gen_request``. With global-route parasitics the partition pins
came out at 348 to 370 ps and the partitions' registers at 560 to 648 ps,
over the 600 ps limit; the long H-tree and SRAM feed wires gain about 70
ps over the M5 estimate where the register tree gains 30, so the balance
holds only for the estimate it was made on. 51 register clock pins were
over 60 ps of slew at SS, the worst 163 ps on a gated leaf of the tree
builder's. Detailed routing, sign-off and flat timing were not run. The
tree was not taken into the flow for r48, whose routing had to start in
this pass; balancing it on global-route parasitics is the next step.
