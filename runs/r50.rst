r50: partition ECO trial, stopped in detailed routing
=====================================================

The scripted ECO stage (``make -f flow/flow.mk port-eco
PORT_ECO_THREADS=4``) was run twice on a copy of r26's routed partition,
in a worktree of its own, to close r27's two misses. Neither run reached
the end of detailed routing before this pass had to stop it, so there is
no ECO database, and no sign-off or own check ran on one.

The first run used the stage as committed in 9e2f8de. It added 27 hold and
13 slew buffers and removed the wires of 920 nets; no pin lacked an access
point. It was stopped after 16 minutes, in the first routing pass. The
second run had the setup repair and leaf split of 2f23eac. It added 45
cells (13 slew and 28 hold buffers, one clone of a gate and three leaf
drivers) and swapped one cell's threshold voltage. The ECO session's own
timing, on r26's extraction before routing, read setup +8.1 ps at SS (the
clock-gate enable +34.9 ps) and hold +29.5, +16.4 and +10.0 ps at SS, TT
and FF in both modes. The clock slew miss of r27 sits on three leaves, not
one (``g_entry[8]`` with 5 flops, ``g_entry[13]`` with 3, and an engine
clock leaf with 7), each driver standing 15 to 20 um from most of its
flops, so the split, not a larger driver, is the fix.

.. list-table::
   :header-rows: 1

   * - routing pass
     - violations
     - time (min)
   * - 0
     - 7,027
     - 22.9
   * - 1
     - 887
     - 25.8
   * - 2
     - 636
     - 16.6

The run was stopped early in the fourth pass, after 71.6 minutes on 4
threads. Its time is set by the wires of about 1,000 nets that the stage
removes around each new or moved cell; a narrower halo, with the retry on
pins without access kept, is the next thing to try.
