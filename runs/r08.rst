r08: early sign-off of the top with the port entries
====================================================

With the scan, reset and test ports of the top entered for func mode and
the engine clocks named bit by bit, the early sign-off of the synthesized
top passed every check that it runs.

::

    PASS  sdc          32 of 32 items passed, 94 s
    SIGNOFF PARTIAL wps_top (not signed off): 4 passed; not applicable: placement

Not checked: the paths into the partitions, since the run read the netlist
with the partition as a black box, and taps, since a netlist has none.
