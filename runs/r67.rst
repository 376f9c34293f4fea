r67: split leaves beside their buffer, and threshold swaps after the top's ECO
==============================================================================

r65 left the top 2.9 ps short of setup on two ``prog_`` compares and 168.6
ps of skew across levels, 14 ps more than r64, because the leaves pass
hung each split leaf one buffer below the old one. Two changes went into
the ECO stage (f4dec75, ccf3ca0):

* A split leaf's new buffer is now a copy of the leaf's own buffer on the
  same input net, so the moved registers keep their stage count. Where
  every register of a leaf moves, the leaf buffer itself moves to their
  centre. The first trial (f4dec75) left ``wps_balance_60`` with no load,
  and the detailed router stopped on ``DRT-0222 Pin wps_balance_60/Y is
  not visited by any guide``.
* The func pass repairs setup to 30 ps, the largest gap measured so far
  between its session and sign-off (15.1 ps in r63, 27.4 ps in r64, 23.1 ps
  in r65).

The ECO ran at ccf3ca0 in a copy of r65's build folder on 12 threads, in
which every stage up to the top's routed database was up to date::

    eco: leaf wps_balance_60_out: all 1 registers moved, so wps_balance_60 moved to their centre
    eco: leaf clknet_leaf_106_clknet_core_root_regs: 3 of 10 pins moved to wps_leaf_4 (BUFx12_ASAP7_75t_SL on wps_balance_grt_57_out)
    eco: func  setup   SS setup   30.0 ps  hold   -4.8 ps
    eco: func  repair  SS setup   16.3 ps  hold   14.6 ps
    eco: shift routed  FF setup 5489.0 ps  hold    6.8 ps  slew slack   40.7 ps (0 over)

It took 1,753 s for the leaves (six nets), 102 s for the func pass and
2,960 s for the shift pass. A sign-off run of the slack checks alone on
its result read setup -12.3 ps on 11 endpoints, all compares into
``u_scoreboard.grant_count``. The compares had read +30.0 ps in the func
pass's session. The repair had upsized the cells near ``u_port7``'s
``prog_count`` pins (``_28512_`` INVx3 to INVx4, ``place10888`` BUFx3 to
BUFx4f), the shift pass routed their nets again, and they came back longer
(``_28512_``'s load 23.2 fF in the session, 27.2 fF after routing). The gap
was 42 ps, so a larger margin does not converge: the more the repair
upsizes, the more it reroutes.

A new stage, ``top-vt`` (a71de85), reads the ECO's routed and extracted
result and swaps the cells on the failing setup paths to their SLVT twins,
which differ from the L and R cells only in the threshold implant layers,
so no net is routed again. A swap is kept only where hold at the top's
registers stays at 0 ps or more at SS, TT and FF; no swap was refused. The
stage's session read sign-off's figure before the swaps::

    vt: before  SS setup -12.3 ps, hold floors SS 0.0 TT 0.0 FF 0.0
    vt: round 0, 15 swaps, SS setup 9.3 ps
    vt: after   FF register hold 6.8 ps
    vt: shift hold at SS 9.9 ps
    vt: shift hold at FF 6.8 ps

``make signoff SIGNOFF_RECORD=1 SIGNOFF_PORT_JOBS=6 JOBS=12`` then ran at
484793f, which removed the setup row from ``signoff/pending``; it ran the
``top-vt`` stage again from its committed script, with the same 15 swaps::

    signoff.wps_port         PASS
    signoff.wps_top          FAIL (exit 1, SIGNOFF FAIL)
    fail capacitance/func/FF: 1 pins over; worst place11155/Y 92.39 fF (at most 92.16)

Setup is met at the top for the first time (+9.3 ps at SS,
``u_fabric.line_burst_eligible[2]``; the compares +18.3 ps). One new miss
came instead: ``place11155`` drives ``desc_data[44]`` into five partitions
at 92.39 fF against its 92.16 fF limit at FF (89.74 fF in r65). The ECO
did not touch that net, and its own reading after routing found no pin
over its limit, so the 2.65 fF came with the rerouted neighbours and the
small difference between the stage's extraction and sign-off's. The miss
went into ``signoff/pending`` (26a6aae), and the top's sign-off ran again
on the same build with that list::

    SIGNOFF OPEN wps_top (not signed off): 26 passed; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: The top at SS unless stated, in sign-off
   :header-rows: 1

   * - figure
     - r65
     - r67
   * - setup inside the top
     - -2.9 ps, 2 endpoints
     - +9.3 ps
   * - capacitance
     - met
     - 1 pin, 92.39 fF against 92.16 fF at FF
   * - output setup, engine clocks' scan outputs (``tool:`` row)
     - -71.6 ps, 13
     - -71.7 ps, 13
   * - hold in func (``tool:`` row, engine inputs)
     - -232.1 ps
     - -232.1 ps
   * - hold in shift
     - +3.3 ps FF
     - met at every corner
   * - clock-pin slew at TT
     - 45.8 ps
     - 50.2 ps
   * - skew across levels (own check)
     - 168.6 ps SS, 137.0 ps FF
     - 154.4 ps SS, 123.5 ps FF (188.8 and 168.5 ps on the stitched SPEF)
   * - hold buffers, SLVT (own check)
     - 2,888, 5.96%; 11.18%
     - 2,897, 5.98%; 11.28%
   * - placed cells, cell area
     - 31,382, 4,494.5 um2
     - 31,389, 4,495.1 um2
   * - IR drop, power at TT
     - 0.80%, 241.7 mW
     - 0.80%, 241.7 mW

The leaves change brought the skew across levels back to r64's figure
(154.4 ps at SS) in the first reading of the own checks. That reading
still timed each net that crosses a partition pin on the partition's part
alone, which left out the top's wire to the fabric (34.2 ps on
``u_port5``'s ``req_hold``) and the top's clock wire into each partition
pin. Its flat figures were func setup -130.4 ps at SS (``scan_in`` ports,
which sign-off times at +281.7 ps from the clock port), func hold -20.3 ps
at SS and -38.3 ps at FF, and shift hold -76.2 ps at SS and -100.2 ps at
FF. The top's flat and clock-tree checks were then run again on the same
layouts with one stitched SPEF of the block (8fe1f54)::

    FAIL  setup  func slow: WNS -390.4 ps, TNS -14056.1 ps
    pass  hold  func fast: WNS 5.1 ps, TNS 0.0 ps
    FAIL  hold  shift fast: WNS -144.7 ps, TNS -19967.6 ps
    FAIL  skew  clk_core slow func, 37223 registers, 33 macro pins: 439.9 to 634.7 ps, skew 188.8 ps ... across both levels, limit 100
    FAIL  insertion  clk_core u_port2 slow func, 4099 registers, 2 macro pins: 634.7 ps from the top's clock port ..., limit 600

The func hold misses were artefacts and are gone. The setup miss is on
``desc_data[44]``, the net of the capacitance row: 88.4 fF and about 12
kohm of wire to five partition pins, and 1,577 ps of slew at the far
partition's first hold buffer, which the view's scalar check arcs do not
see. With the top's clock wire in, insertion to four partitions' registers
exceeds 600 ps, skew inside each placed partition reads 82.9 to 86.7 ps,
and shift hold on the partitions' own synchroniser crossings is worse.
The scan, reset, context-table and target checks pass, and the snapshot
check repeats r65 (192 cycles in ``engines``). The partition's figures
repeat r62's.

The picture (``img/r67_wps_top.png``) shows the top after ``top-vt``.
The hold guard of ``top-vt`` on a swap was not exercised, since no swap
cost hold. Its shift-session guard was seen to stop the stage on a bad
input afterwards (``top-vt-selftest``, 200 ps of hold uncertainty:
``[ERROR FLW-0048] shift hold at SS is -180.1 ps after 15 swaps``).
