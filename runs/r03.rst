r03: first synthesis and early sign-off of the top
==================================================

The top was synthesized with ``wps_port`` as a black box (22,863 cells
with the 25 macros). OpenSTA's Verilog reader then refused the netlist,
because the partition instances still carried parameter overrides, which a
cell cannot take. A canonicalize hook (``top_canonicalize.tcl``) now unsets
every parameter that the partition's RTL declares, before synthesis.

The early sign-off on the netlist then failed in sdc on two counts. The
partitions' scan ports in functional mode had no ``[[timing.port]]`` entry,
and ``target/clk_eng`` found no clock, since the design description named
the engine clock bus as a whole rather than its bits. The first went to
the sign-off configuration, the second to the design description.

::

    fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 29 more: no [[timing.port]] gives input_ns
    fail target/clk_eng: no mode defines a clock on it

.. list-table::
   :header-rows: 1

   * - check
     - first
     - second
     - r08
   * - sdc
     - 22 of 25
     - 24 of 25
     - 32 of 32

Not checked: the paths into the partitions, since no Liberty view of the
partition existed yet.
