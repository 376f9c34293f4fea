r76: both levels on the RTL of 690361f, the partition signed off, the top to global route
=========================================================================================

r76 is the first layout of the RTL changed at 690361f (port enables taken at
barrier rows, the barrier and ``STATUS.IDLE`` on progress, the snapshot tag
lapse, and each partition's store reads on a channel of their own, with 47
more pins on its north edge). The machine's build folder was empty, so both
levels were built from synthesis. The partition was built with ``make -f
flow/flow.mk PORT_ABSTRACT_FROM=eco port-abstract`` from files equal to
690361f's flow inputs (the stage keys hash the RTL, constraints, scripts and
settings), its ECO stage was run again at e4f1ebd after it stopped (below),
and ``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=3 JOBS=12`` was started
at e4f1ebd once the views were written. It found the partition's stages up
to date and built the top. The partition's sign-off inside it failed on two
items of its configuration (below), which were corrected at 51893e9 and
50dc848, and the sign-off was then run by hand at 50dc848 on the same
database. The run was stopped at the start of the top's detailed route, so the
top's ECO stages, its sign-off and the own checks of the top were not run.

The partition
-------------

Synthesis to detailed route at 8 threads: placement at 54% (3,773 um2 of
cells), tree stage 57%, global route 59%; detailed route 74 min 17 s, from
10,984 violations to 0 in seven passes. The routed database reads -8.4 ps of
setup at SS (``u_buffer.read_index[1]`` to ``u_buffer.held_data[43]``) and
no hold miss.

The first ECO session stopped::

    eco: detailed route round 1 took 380 s
    eco: DRT-1231 on u_eng.rx_beat\[38\]$_DFF_P_/SE in pass 0, routing kept, wire of net3152 removed
    Error: net4249 2 pin not visited #guides = 11
    ...
    [ERROR DRT-0206] checkConnectivity error.
    eco: detailed route round 2 took 1302 s
    Error: port_eco.tcl, 396 DRT-0206

The second round kept the first round's partial routes of the ECO's own
nets, and seven of them (net3014, net3015, net3094, net4249, net4251,
net4254, net4255) ended with pins not visited. e4f1ebd removes the wires of
every net that the ECO routes before the next round (both ECO stages). The
ECO stage again, 3,354 s::

    eco: design  SS setup   -8.4 ps  hold   21.2 ps  slew slack   36.3 ps (0 over)  cap over 0
    eco: 18 cells added, 0 removed, 1 resized or moved
    eco: wires of 25 of the 39 nets to route removed for round 2
    eco: routing pass 0 took 563 s, 784 violations
    eco: routing pass 6 took 391 s, 0 violations
    eco: routed  SS setup    0.3 ps  hold   20.5 ps  slew slack   44.5 ps (0 over)  cap over 0
    eco: routed  FF setup  142.9 ps  hold    7.9 ps  slew slack   52.2 ps (0 over)  cap over 0

The views were written one corner a session from the ECO's database.

Sign-off
~~~~~~~~

The sign-off inside ``make signoff`` at e4f1ebd failed two items of the
partition's configuration, not of its layout: the crossings check, because
synthesis now names the register that the Gray and binary progress counts
share ``u_eng.progress_gray[9]`` where the configuration named
``u_eng.progress_count[9]`` (6 of 7), and the structure check, because
bits 2:0 of the new ``req_read_words`` are constant (every burst is 24, 32
or 160 words). After 51893e9 and 50dc848, ``signoff run
signoff/wps_port.toml -j 3 -D variant=eco --out build/signoff/wps_port
--record`` at 50dc848 on the same database::

    PASS  structure    7 of 7 items passed, 23 s
            note: constant outputs that are listed: 3
    PASS  crossings    7 of 7 items passed, 279 s
    PASS  slack        36 of 36 items passed, 527 s
    PASS  drc          3 of 3 items passed, 2097 s
    PASS  gatesim      24 of 24 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3462 s
    figures: ... synth_cells=20822 ... cell_area_um2=3514.5 wire_length_um=1.7191e+05 power_mw=17.42 period_ns=1.111 setup_slack_ns=0.018549 hold_slack_ns=0.007862 timed_endpoints=19598 ...
    SIGNOFF PASS wps_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +18.5 ps at SS (r75: +26.5 ps) and hold +7.9 ps at FF (r75: +3.4
ps). The lock was not compared, because that build folder's checkout has
no lock beside it; CI compares it. The bench took 72 s of processor time
in its runs and gate-level simulation 2,982 s at -j 3 (``seq_wrap`` about
116 s a start on the synthesized netlist).

Own checks of the ECO database (``make -k check-clock-tree-port
check-targets-port check-scan-port CHECK_PORT_VARIANT=eco CHECK_THREADS=1``)::

    pass  insertion  clk_core slow func, 4141 registers, 2 macro pins: 333.7 ps from the partition pin at u_buffer.g_entry[20].value[4]$_DFF_P_/CLK, budget 350 of the 600 through both levels
    FAIL  skew  clk_core slow func, 4141 registers, 2 macro pins: 250.1 to 333.7 ps, skew 83.6 ps after 0.0 ps of common-path credit (83.6 ps without it, 47.4 ps at the late derate alone), limit 80
    pass  insertion  clk_eng slow func, 471 registers, 2 macro pins: 324.5 ps from the partition pin at u_fifo_up.u_ram.u_ram/wclk, limit 350
    pass  skew  clk_eng slow func, 471 registers, 2 macro pins: 249.2 to 324.5 ps, skew 51.6 ps after 14.0 ps of common-path credit (75.3 ps without it, 40.4 ps at the late derate alone), limit 80
    pass  hold_buffers  1026 buffers, 102.0 of 3514.5 um2, 2.90% of standard-cell area, limit under 8%
    pass  slvt  1037 of 22885 cells, 4.53%, limit 25%
    pass  gray_spread  u_eng.u_grant_sync: 10 bits into clk_eng, spread 137.6 ps (16.1 ps at the late derate alone), limit 200
    pass  scan_flops  4612 of 4612 scan flops on 4 chains

(shift mode alike; the fast corner 54.7 ps of ``clk_core`` skew.) The
``clk_core`` skew miss is r75's, 83.6 ps against 83.4 ps: the latest
register is again a CTX-buffer entry's (``u_buffer.g_entry[20]``), the
earliest ``u_fifo_down.write_gray[0]`` at 250.1 ps, with only the partition
pin in common.

The top
-------

Synthesis, floorplan, placement (64%, 73,068 um2 with the partitions and
macros), tree stage and global route on the new views at 12 threads. The
tree stage balanced the top's registers to 473.8 to 507.3 ps against the
partitions' 490.9 to 493.1 ps (placement estimate). The global route took
25 min 0 s (r75: 15 min 39 s): it needed 27 of its 30 extra iterations to
clear its overflow, whose last hot spots lay in the centre band (x 207 to
278 um), on the nets of the scoreboard, the line store's read data and the
descriptor and response buses. It ended with no overflow::

    grt: after top registers 498.8 to 542.0 ps, SRAM clock pins 501.0 to 524.3 ps, partition registers (pin and view) 518.1 to 520.4 ps
    grt: final partition clk_core pins 214.8 to 217.2 ps, worst slew 51.3 ps, 0 trunk nets off the tree stage's route
    grt: 2 pins over their slew limit at the end of the stage
    grt: slow setup -50.4 ps, hold 10.0 ps
    grt: fast setup 252.6 ps, hold 10.1 ps

The worst setup paths at SS (``make -f flow/flow.mk top-report
TOP_REPORT_STAGE=grt TOP_THREADS=2``) are the engine clocks' scan outputs,
the class of the ``tool:`` row for output setup (-50.4 ps,
``u_port4/scan_out[2]`` to ``scan_out[22]``; r75 before its ECO: -33.9 ps
routed); the scoreboard's compares read +96.3 ps (r75: +96.2 ps), so the
new loads of ``prog_count`` in the dispatcher cost them nothing at global
route. The stage inserted 358 hold buffers in its first hold repair.

``make signoff`` was stopped at the start of the top's detailed route,
since the route (1 h 37 min in r75) and the final stage could not end
before this record; the next run resumes there, with the global route above.

``check-hold`` on the global-route database, with the placement estimate
for parasitics (``make check-hold CHECK_TOP_STAGE=5_1_grt``), a session
figure and not a sign-off one::

    note  engine_inputs  hold func fast: set aside, worst -165.7 ps on 1048 endpoints
    FAIL  hold  func fast, engine inputs set aside: worst -22.9 ps on 198 endpoints, such as u_snapshot.u_bank1.u_ram/wd_in[27] -22.9 ps, u_line.u_bank4.u_ram/wd_in[25] -22.3 ps, ...
    FAIL  hold  func slow, engine inputs set aside: worst -1.9 ps on 1 endpoints, such as u_fabric.gen_request[5].data[36]$_DFF_P_/SI -1.9 ps

The SRAM data pins at FF are the hold debt that the top's ECO stage repairs
on the routed layout; the check is judged there.

The top, routed, and its ECO stages
-----------------------------------

A later session resumed the build in the same folder at b312411 (no flow
file changed after e4f1ebd), with ``make -f flow/flow.mk
PORT_ABSTRACT_FROM=eco top-final``, then ``top-vt``, which runs the ECO
stage, its second round and the threshold swaps, all at 12 threads.

Detailed route: 1 h 48 min 52 s, 0 violations (33,301 after the first
pass, 6,824 after the second), 20.1 GB peak. Final report and GDS: 7 min.

Sign-off's timing groups on the routed top before its ECO stage
(``signoff run signoff/wps_top.toml --only timing -j 2 -D variant=base -D
port_variant=eco --out build/signoff/wps_top.base``, 23 min)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 63 pins over; worst place12338/A 0.3465 ns (at most 0.32)
            fail slew/func/TT: 31 pins over; worst _39116_/B 0.3257 ns (at most 0.32)
            fail slew/func/FF: 52 pins over; worst _39116_/B 0.336 ns (at most 0.32)
            (shift mode alike)
    FAIL  slack        28 of 36 items passed
            fail hold/shift/SS: -0.1108 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 4 of 12701 endpoints miss
            fail hold/shift/FF: -0.092369 ns (at least 0), rst_core_n to u_reset_sync_core.stage1$_DFF_P_/D; 48 of 12701 endpoints miss
            fail setup/func/SS: -0.05332 ns (at least 0), u_port3/prog_count[7] to u_scoreboard.grant_count[1]$_SDFFE_PN0P_/D; 45 of 12711 endpoints miss
            fail output_setup/func/SS: -0.048062 ns (at least 0), u_port4/scan_out[2] to scan_out[22]; 8 of 1119 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.2539 ns (at least 0), eng0_rx_data[46] to u_port0/eng_rx_data[46]; 1048 of 12697 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.16578 ns (at least 0), eng0_rx_valid to u_port0/eng_rx_valid; 1050 of 12697 endpoints miss [open: tool: ...]
    PASS  parasitics, corners, clocks, exceptions, constrained, sdc

The two ``tool:`` rows were tried again with signoff 1.6d and stand, with
the same cause. At FF two func hold endpoints miss beside the 1,048
engine inputs. ``check-hold`` on the same database (``make -k check-hold
CHECK_TOP_VARIANT=base CHECK_PORT_VARIANT=eco``)::

    note  engine_inputs  hold func slow: set aside, worst -253.9 ps on 1048 endpoints
    pass  hold  func slow, engine inputs set aside: worst 15.4 ps, no endpoint below 0
    note  engine_inputs  hold func fast: set aside, worst -165.8 ps on 1048 endpoints
    FAIL  hold  func fast, engine inputs set aside: worst -8.3 ps on 12 endpoints, such as u_port3/scan_in[0] -8.3 ps, u_port0/scan_in[0] -8.1 ps, u_port1/scan_in[0] -6.5 ps, u_port5/scan_in[0] -4.5 ps, u_port7/scan_in[0] -4.5 ps

The twelve are nine func paths from a partition's ``clk_core`` scan input
at the top's pins into its partition, ``u_snapshot.u_bank1.u_ram/wd_in[27]``
(-2.0 ps), ``u_snapshot.slot_tag[122]`` (-1.7 ps) and
``u_port4/scan_in[1]`` (-0.2 ps). The check's session, with one corner
loaded, takes ``u_fabric.gen_request[0].commit`` as the reference register
of clk_core's port budgets (270.3 ps at FF); sign-off counts two misses
beside the engine inputs, so its reference lies elsewhere, and the ECO
session, with three corners loaded, read -2.0 ps at FF in all.

The ECO stage (first round): the leaves pass found no register clock pin
over 60 ps at TT and copied its source; the func pass repaired setup to
+30.8 ps at SS in its session and hold to its margin; the shift pass
added 63 cells and routed 450 nets in 3,748 s (4,879 violations after the
first pass, 0 after the sixth). Read on the routed result::

    eco: shift routed  SS setup 4930.6 ps  hold   13.1 ps  slew slack -158.4 ps (40 over)
    eco: shift routed  FF setup 5469.3 ps  hold   -5.8 ps  slew slack -132.4 ps (28 over)
    eco: func  before  SS setup -116.3 ps  hold   13.1 ps  slew slack -158.4 ps (40 over)

As in r68, the nets that the func pass creates time as ideal wires until
they are routed: the compares into ``u_scoreboard.grant_count`` went from
-53.3 ps before the stage through +30.8 ps in its session to -116.3 ps
routed (``grant_count[38]``), 147 ps lost to routing. The second round
repaired slew and hold (42 cells in func, a 3-cell scan_clk chain and
hold in shift) and routed again in 3,005 s::

    eco: shift routed  SS setup 4930.4 ps  hold   11.1 ps  slew slack -215.5 ps (24 over)
    eco: shift routed  FF setup 5468.7 ps  hold    9.1 ps  slew slack -114.1 ps (16 over)

The threshold swaps::

    vt: SS setup at the top's registers -121.2 ps before, -42.8 ps after 165 swaps
    vt: after   FF register hold 9.1 ps

So the top after its ECO stages misses setup at SS by 42.8 ps in the
stage's reading, and slew on 24 pins at SS; the ECO made setup worse than
the routed top's -53.3 ps before the swaps. The stage's setup repair
needs the routed wire of what it adds before it is judged, the cause
named in the pending setup row.

.. image:: img/r76_wps_top.png
   :alt: wps_top at global route, placement density, r76

.. image:: img/r76_wps_port.png
   :alt: wps_port after its ECO stage, r76

The final database
------------------

Sign-off's timing groups on the threshold swaps' result (``signoff run
signoff/wps_top.toml --only timing -j 8 -D variant=vt -D port_variant=eco
--out build/signoff/wps_top.vt``)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 24 pins over; worst place11699/A 0.5355 ns (at most 0.32), _29628_/B 0.5212 ns (at most 0.32)
            fail slew/func/TT: 19 pins over; worst place11699/A 0.4654 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst place11699/A 0.4341 ns (at most 0.32)
            (shift mode alike)
    OPEN  slack
            fail setup/func/SS: -0.042798 ns (at least 0), u_port1/prog_count[7] to u_scoreboard.grant_count[38]$_SDFFE_PN0P_/D; 32 of 12711 endpoints miss [open]
            fail output_setup/func/SS: -0.048081 ns (at least 0), u_port4/scan_out[2] to scan_out[22]; 8 of 1119 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.25382 ns (at least 0), eng0_rx_data[46] to u_port0/eng_rx_data[46]; 1048 of 12697 endpoints miss [open: tool: ...]
            fail hold/func/FF: -0.16574 ns (at least 0), eng0_rx_valid to u_port0/eng_rx_valid; 1048 of 12697 endpoints miss [open: tool: ...]
    PASS  parasitics, corners, clocks, constrained, exceptions, sdc

Shift hold is met at every corner, and the func hold misses at FF are the
1,048 engine inputs alone. ``check-hold`` on the same database (``make -k
check-hold CHECK_TOP_VARIANT=vt CHECK_PORT_VARIANT=eco``)::

    note  engine_inputs  hold func slow: set aside, worst -253.8 ps on 1048 endpoints
    pass  hold  func slow, engine inputs set aside: worst 11.1 ps, no endpoint below 0
    note  engine_inputs  hold func fast: set aside, worst -165.7 ps on 1048 endpoints
    pass  hold  func fast, engine inputs set aside: worst 9.1 ps, no endpoint below 0

Its self-test on the same database (``make check-hold-selftest
CHECK_TOP_VARIANT=vt``, 300 ps more hold uncertainty on clk_core at FF)
fails as it must::

    FAIL  hold  func fast, engine inputs set aside: worst -290.9 ps on 11485 endpoints, such as u_fabric.line_burst_cursor[89]$_DFFE_PP_/SI -290.9 ps, ...

The twelve endpoints that failed it on the routed top before the ECO
stages are repaired (the scan inputs by the shift pass's hold repair, the
SRAM and tag pins by the func pass's). The slew misses are new: the second
round's routed result leaves 24 pins at SS up to 535.5 ps, on nets that
the rounds rerouted.

Not run
-------

The whole sign-off of the top after its ECO stages and the own checks
other than ``check-hold`` and its self-test were not run
in the session that routed it, which ended first; no layout picture of the
routed top was made (the picture is the global route's).
