r61: the top's ECO stage on r60
===============================

The top's ECO stage (``flow/scripts/top_eco.tcl`` as of 68fbb6d) ran on the
routed top of r60 as a flow variant of its own, on 6 threads beside the
release run, with the ORFS command that ``make -f flow/flow.mk top-eco``
gives. It found violations at every corner and so repaired and routed
again:

::

    eco: before  SS setup  -67.9 ps  hold  -28.2 ps  slew slack -307.3 ps (56 over)
    eco: repair  SS setup  -67.9 ps  hold   10.5 ps  slew slack -307.3 ps (46 over)
    eco: 251 cells added, 0 removed, 9 resized or moved
    eco: 525 nets to route again, 0 removed
    [ERROR DRT-1231] Pin u_line.gen_bank_hold\[3\].hold_data\[52\]$_DFF_P_/SE does not have access point
    eco: detailed route round 1 took 2860 s
    eco: detailed route round 2 took 2999 s
    eco: detailed route left 571 violations
    eco: routed  SS setup  -67.9 ps  hold    3.2 ps  slew slack -307.6 ps (42 over)
    eco: routed  FF setup  243.2 ps  hold  -12.2 ps  slew slack -267.2 ps (25 over)

The slew repair fixed 10 of the 56 pins; the worst eight (627 ps at SS)
were left as they were. The setup repair could not buffer the driver of the
worst path (``u_fabric.request_pending[7]``, RSZ-0075), and the output
setup of the scan outputs (-67.9 ps) is a port budget that no repair inside
the top changes. The hold repair added 240 buffers; in this session's
timing, whose constraints keep one clock per domain, it cannot see the
shift-mode hold misses that sign-off reports (-131.5 ps in r60), since
those come from the test clock chains of shift mode.

The first detailed route stopped with DRT-1231 in its third pass (47 min).
Routed again from there, with the wire of that pin's net removed, it went
from 2,995 to 571 violations by the sixth pass and stayed at 571 through
the 65th. Of the 571, 470 touch a clock net and 343 a supply net, 519 on
M1 and M2: spacing and shorts between the rails and the clock nets of the
gated branches (``clknet_0_u_fabric.gen_request[0].control_clock`` and the
like). Peak memory was about 20 GB.

The stage therefore would hand sign-off a top with 571 routing violations
in place of r60's clean one. ``make signoff`` now judges the top on its
routed database (``SIGNOFF_TOP_VARIANT=base``, 3736682) until the stage
routes clean. Two changes follow from this run for its next attempt: the
shift mode's constraints as a mode of their own in the session (this
OpenROAD reads ``read_sdc -mode`` and ``define_scene -mode``), so that the
hold repair sees the misses sign-off sees, and the routing recovery of the
partition's ECO (pass by pass, keeping the routing done), since the top's
recovery restarts the router on a block whose third pass was cut off.
