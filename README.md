# Corriedale-WPS

Corriedale-WPS is the wavefront row scheduler and context store of an
eight-engine HEVC/VVC 8K decoder. It takes slice and row descriptors from
the bitstream parser, deals CTU rows round robin to eight reconstruction
engines, and lets row r start CTU x only after row r-1 has finished CTU x+1.
Between rows it keeps the CABAC context snapshots (five 256x64 SRAMs, eight
slots of 160 words) and the above-row line data (twelve 256x64 SRAMs, 128
columns of 24 words), and it computes starting contexts from the HEVC and
VVC init tables when no snapshot applies.

The block is built in ASAP7 at 900 MHz (`clk_core` period 1.111 ns). The top
level `wps_top` holds the stores, the scoreboard, the dispatcher and the APB
registers. The engine port partition `wps_port` is hardened once and placed
eight times (`u_port0` to `u_port7`); each holds a descriptor queue, the
context sequencer with the init unit, and two asynchronous FIFOs
(`fakeregfile_128x64`) to its engine's own clock.

![wps_top routed, density map (run r60)](runs/img/r60_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the own checks, the
verification plan and the design review are in `doc/` (reStructuredText).

## Status

The partition is signed off: its whole sign-off run on the ECO variant of
r59 gives SIGNOFF PASS (28 checks, commit c8bfaec on the layout of
1400662). The ECO stage found no violation there and copied the routed
block. One own target of the partition is still missed, the `clk_core` skew
of 84.3 ps against 80. The top is not signed off. It was rebuilt on the
signed-off partition (r60, SIGNOFF FAIL before its pending rows were
brought up to date, 24 checks passing) with the clock tree of r48, and its
figures below are r60's. A new top clock tree (r56) has been merged since
and was judged only at global route, where it reached 591.6 ps of
insertion and 117.5 ps of skew across levels against r60's 689.3 and
415.9 ps. `make signoff` has not yet run end to end from a clean checkout,
so release 1.0 is not cut. The RTL is frozen at `fb59cce`, with one change
after the freeze, the VVC context table corrected at `d214f0d`
(specification, "RTL freeze").

Figures come from the runs in `runs/` (each has a record there); the
commit is the one whose files the run used.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,621 | r59, 272164f |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 20,863 logic cells (22,894 in all) | r48, c1d9441 |
| placed cells, both levels | about 175,000 | 171,703 (8 x 18,855 partition logic cells and the top's) | r48 |
| die area, `wps_port` / `wps_top` | at most 7,139 / 117,763 um2 | 7,138.8 / 117,762.1 um2 | r59, r60 |
| utilization at the floorplan, `wps_port` / `wps_top` | 54% / 64% | 54.0% / 63.7% | r09, r13 |
| setup WNS at SS, routed, `wps_port` | 0 | +65.6 ps | r59, 1400662 |
| hold WNS, routed, `wps_port` | 0 | +7.5 ps (FF, both modes) | r59 |
| setup WNS at SS, routed, `wps_top` | 0 | -55.8 ps (7 endpoints); output setup -67.9 ps on 11 scan outputs | r60, c8bfaec |
| hold WNS, routed, `wps_top` | 0 | -232.0 ps func SS (engine inputs, see Open); -131.5 ps shift SS; output hold -93.9 ps shift SS | r60 |
| flat timing of both levels | no negative slack | setup -86.2 ps SS; hold -94.5 ps func SS, -64.7 ps FF; -203.6 ps shift SS; every engine-clock path met (+7.1 ps) | r48 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 2.78% / 7.63% | r59, r60 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 5.43% / 9.00% | r59, r60 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 337.1 ps, 69.4 ps at SS | r59 |
| `clk_core` insertion and skew in a partition, with common-path credit | 350 ps, 80 ps | 332.9 ps, 84.3 ps at SS (49.0 ps at the late derate alone) | r59 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 689.3 ps, 415.9 ps at SS; new tree at global route 591.6 ps, 117.5 ps | r60; r56 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 186.4 ps (`u_link.u_progress_sync`), 249.3 ps | r59 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 0.55% port, 0.80% top | r59, r60 |
| scan shift, every chain | all pass | partition 4 chains, 4,570 flops; top 36 chains, 41,052 flops | r59, r60 |
| four-state reset simulation | no unknown control output | 163 outputs known | CI |
| context init tables against H.265 and H.266 | every context | HEVC 519 of 519; VVC 1,134 of 1,134 after the correction | check-ctx-tables, d214f0d |
| coverage | 90% lines and branches | 100% and 100% at both levels | r59, r60 |
| mutants, `wps_port` / `wps_top` | 26 of 30 and 14 of 20 | 29/30 and 20/20 / 28/30 and 20/20 | r59, r60 |
| progress-to-grant latency | at most 12,222 ps | 8,897 ps | r59 |
| snapshot load | at most 180 cycles | 197 (184 in the workload run), measured at the pins | r48 |
| snapshot load, the interval that the interface bounds | at most 180 cycles | 192 in `engines` (a port's own writes ahead of its read), 167 in every other run | `check-snapshot`, f9fd455 |

The specification's cell limits are twice its estimates (20,000 per port,
15,000 at the top). The design is measured against the estimates, and the
difference is listed as an open item rather than used as margin.

## Open

Each sign-off miss stands in `signoff/pending` with its figure. By class:

- Partition `clk_core` skew (own check): 84.3 ps at SS against 80 (r59;
  100.3 ps in r53, 97.2 ps in r26). The early register
  (`u_fifo_down.u_read_sync.stage1[1]`) is the same in every run. A second
  balance on global-route parasitics (r58, not routed) reached 74.1 ps on a
  calibrated estimate but cost 50 ps of setup at global route. Its cause is
  the long nets of the clock-gated CTX-buffer entries, whose 64 registers
  spread over the partition's height, so the next step is to keep each
  entry's registers together. The FIFO macro's read clock pin reaches
  77.0 ps at TT, which no limit covers.
- Top setup (r60): -55.8 ps on 7 endpoints into `u_port7/req_ready`, and
  -67.9 ps on 11 scan outputs whose output budget the later partition clock
  no longer meets.
- Top hold (r60): in shift mode by 131.5 ps (the register handshake into
  its synchronisers), and on 492 to 552 engine outputs by up to 93.9 ps
  against their shift budgets.
- Engine inputs at the top (about 1,050 endpoints, -232.0 ps at SS in
  r60): sign-off times them from the clock port, because its mean clock
  arrival leaves the hardened partitions out while their registers are the
  ones the budget counts from. This row starts with `tool:`; it was tried
  again with signoff 1.6d in r60 and still stands. The project's flat timing
  (`make check-flat`) stands in; on r48 it found every path into an engine
  clock met (+7.1 ps at FF). It has not been run on r60.
- Flat timing of both levels (r48, not yet run again): setup -86.2 ps at
  SS from the top's fabric into the partitions' request registers, hold
  -94.5 ps at SS and -64.7 ps at FF back into the fabric, -182.9 ps in
  shift on the partitions' own crossings.
- Top electrical (r60): 56 pins over the Liberty slew limit at SS (627.3
  ps); clock slew 135.3 ps at TT on 29 pins (limit 60).
- Top clock tree (own check): `clk_core` to the partitions' registers
  689.3 ps at SS (600) and 415.9 ps of skew across levels with common-path
  credit (100) in r60, with r48's tree. The tree of r56, now on main,
  reached 591.6 and 117.5 ps at global route and has not been routed.
- Snapshot load: 197 cycles at the pins against the interface
  specification's 180-cycle bound, which leaves out the FIFO crossings.
  Timed inside the block by `check-snapshot`, every load takes 167 cycles or
  less, except one in `engines`, where engine 4 runs alone and the read
  request waits 23 cycles behind the port's own upstream LINE writes: 192
  cycles from the port becoming idle. Giving the read precedence in the
  partition's request register would need a guard against a read of a
  snapshot or line that the port's own queued writes still have to make,
  so the RTL is left as it is.
- Mutant survivors: one at the partition and two at the top, above both
  bars; the verification plan argues that each is equivalent.
- Context init tables: every entry of the HEVC (range extensions included)
  and VVC tables is compared with clause 9.3.2.2 of H.265 and H.266 by
  `make check-ctx-tables`, with the values typed in from the reference
  decoders' tables, since the standards' text could not be read; the VVC
  table was corrected in 203 entries after freeze and now matches. The
  palette slot order and the HEVC range-extension positions are not checked
  (Context tables).
- ECO stages: the partition's ECO repairs only on a violation and routes
  pass by pass; on r53's edit it routed clean in 76 min at 4 threads with
  no DRT-1231 (r57), about as long as a whole route, since the router's
  first two passes visit every tile. The top's ECO has not routed on this
  design (r52).
- `make signoff` has not yet run end to end from a clean checkout, and
  release 1.0 is not cut. A rebuild of the partition from synthesis showed
  that the placement stage read the global route's slew margin, which is
  now set for that stage alone, so a clean build runs r59's flow; whether
  it gives r59's layout exactly has not been checked.

## Closed

- Specification, interface specification and design review rows R1 to R15,
  each with the bench run or model that covers it.
- Ordering models of the messages and of the grant pipeline (`make model`,
  rumur), including unequal tile widths and an engine reset.
- Full RTL at size, 33 SRAMs, frozen; coverage 100% at both levels; a
  bench of the partition alone (`tb/wps_port_tb.sv`) next to the top's.
- Both levels placed, clock trees built, routed with no violation, GDS
  written, partition views written one corner a session; whole sign-off
  runs of both levels (r27, r48); flat timing, scan shift, four-state reset
  and target scripts run on the final layouts.
- The partition: SIGNOFF PASS on its ECO variant (r59), with its scan
  shift (`make check-scan`, on r59 and on the top of r60), hold-buffer
  share, Gray-bus spread, insertion and engine-clock skew met.
- The hold-buffer share of both levels.
- `make views`, with a read-back of the top's views (run on r26 and r48).

## Tools

- `signoff`, the sign-off command installed on the build machine. It is
  the project's sign-off, and only SIGNOFF PASS is signed off. Its
  configuration is `signoff/wps_port.toml` and `signoff/wps_top.toml`, with
  the specification's limits that they include, and its open items are in
  `signoff/pending`.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
  Yosys with `read_slang`, Verilator, Icarus Verilog, and rumur for
  `make model`. Pictures need Debian's `xvfb` and `pngquant`.

## Use

| command | what it does |
| --- | --- |
| `make test` | CI: function checks of both levels (bench, coverage, mutants), the four-state reset simulation, the context-table check, the partition's flow through placement with its checks and scan shift, the self-tests of the own checks (the snapshot check's included), and early sign-off of both levels; `.ci/run` calls it |
| `make function-wps_top`, `make function-wps_port` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make -f flow/flow.mk port-final`, `top-final` | a level to GDS; earlier stages are `-place`, `-cts`, `-grt`, `-route` |
| `make -f flow/flow.mk port-abstract` | the partition's LEF and Liberty, one corner a session |
| `make -f flow/flow.mk port-eco`, `top-eco` | each level's scripted ECO on its routed database, in flow variant `eco` (judged with `signoff run ... -D variant=eco`). The partition's ran to GDS in r51, the top's has not yet routed (r52) |
| `signoff run signoff/wps_port.toml`, then `signoff/wps_top.toml` | whole sign-off of each level, partition first |
| `make signoff` | from a clean checkout, both levels to GDS, the partition with its ECO stage (its views from the ECO's database), the top on its routed database (`SIGNOFF_TOP_VARIANT=eco` adds the top's ECO stage, which does not yet route clean, r61), whole sign-off of each level, then every own check; writes `build/signoff/summary.txt` and exits non-zero unless both levels give SIGNOFF PASS and every own check passes (SIGNOFF OPEN is not a pass); `JOBS` sets the top's sign-off `-j`, `SIGNOFF_PORT_JOBS` (3) the partition's, which runs beside the top's build (the top's sign-off waits for it, since its levels check needs the partition's GDS judged first), `SIGNOFF_RECORD=1` adds `--record`; takes hours, outside CI |
| `make views` (default) | hand-off views of both levels under `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) from the ECO's final database where one exists, and their read-back (Views chapter); `make views-readback-selftest` feeds the read-back bad SPEFs |
| `make checks` | own checks (scan, reset, snapshot load, context tables, clock trees, targets, flat timing), those on layouts on both final layouts; `make check-selftests` feeds each a bad input |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the ordering models |

Stages are keyed on the content of their inputs, so a stage runs again only
when an input changed. Each level runs on a pinned thread count
(`PORT_THREADS` 8, `TOP_THREADS` 12, and 8 and 12 for the ECO stages).
OpenROAD reads a stage's script as the stage runs, so a script must not be
edited while a run uses it (r57 failed that way). `build/` holds every result and can be
removed.
