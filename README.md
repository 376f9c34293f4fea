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

![wps_top after its ECO stage, density map (run r64)](runs/img/r64_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the own checks, the
verification plan and the design review are in `doc/` (reStructuredText).

## Status

Release 1.0 is commit `7c0b8b3` (run r62). Since then the top's ECO stage
repairs both modes on the routed top and routes clean, and `make signoff`
judges the top after it. Its latest run, r64 at `657c767`, gives
**SIGNOFF PASS for `wps_port`** (27 checks) and **SIGNOFF OPEN for
`wps_top`** (25 checks pass; slack, clocks and goals are open, each miss
on the pending list). The block is therefore **not signed off**, and
`signoff run --release` was not run. r64 ran in the build folder of r62
and r63, in which every stage up to the top's routed database was up to
date, so its partition and its routed top are the release's; the top's ECO
stage, both sign-offs and the own checks ran at `657c767`. The own checks
of scan shift, reset, context tables and targets pass; the clock-tree check
(partition skew 84.3 ps against 80, skew across levels 154.1 ps against
100), the snapshot-load check (192 cycles against 180) and flat timing
miss. The RTL is frozen at `fb59cce`, with one change after the freeze, the
VVC context table corrected at `d214f0d` (specification, "RTL freeze").

Figures come from the runs in `runs/` (each has a record there); the
commit is the one whose files the run used. The partition's figures are
r62's (its layout is r59's); the top's are r64's unless another run is
named. The commits after `657c767` add the records, the pending rows and
the documents.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,621 | r62, 7c0b8b3 |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 20,863 logic cells (22,894 in all) | r62 |
| cells, both levels | about 175,000 | 171,455 (8 x 18,824 partition logic cells and the top's 20,863, buffers and ties aside); placed: 8 x 22,442 and 31,369 | r62; top placed r64 |
| die area, `wps_port` / `wps_top` | at most 7,139 / 117,763 um2 | 7,138.8 / 117,762.1 um2 | r62 |
| utilization, `wps_port` / `wps_top` | 54% / 64% at the floorplan | 58.4% / 64.5% after routing | r62 / r64 |
| setup WNS at SS, routed, `wps_port` | 0 | +65.6 ps | r62 (= r59) |
| hold WNS, routed, `wps_port` | 0 | +7.5 ps (FF, both modes) | r62 |
| setup WNS at SS, `wps_top` after its ECO | 0 | -7.4 ps (5 endpoints); output setup -71.6 ps on 13 scan outputs | r64, 657c767 |
| hold WNS, `wps_top` after its ECO | 0 | -232.1 ps func SS (engine inputs alone, see Open); shift -1.2 ps FF on 1 endpoint, met at SS and TT; output hold in shift met | r64 |
| flat timing of both levels | no negative slack | func setup -130.3 ps SS (scan inputs, see Open), -8.7 ps on functional paths; func hold -18.0 ps SS, -38.3 ps FF; shift hold -57.6 ps SS, -89.6 ps FF | r64 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 954, 2.78% / 2,875, 5.93% | r62 / r64 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 5.43% / 11.12% | r62 / r64 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 337.1 ps, 69.4 ps at SS | r62 |
| `clk_core` insertion and skew in a partition, with common-path credit | 350 ps, 80 ps | 332.9 ps, 84.3 ps at SS (49.0 ps at the late derate alone) | r62 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 578.5 ps, 154.1 ps at SS | r64 |
| `clk_core` skew inside a partition in place | 80 ps | 74.7 to 75.1 ps at SS | r62 |
| clock-pin slew at TT | 60 ps | 57.0 ps partition (r62); 134.3 ps on 24 top pins (r64) | r62, r64 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 186.4 ps (`u_link.u_progress_sync`), 249.3 ps | r62 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 0.55% port, 0.80% top | r62, r64 |
| power at TT, workload run (estimate) | none | 17.3 mW a partition; 241.7 mW in all | r62, r64 |
| scan shift, every chain | all pass | partition 4 chains, 4,570 flops; top 36 chains, 41,052 flops | r62 |
| four-state reset simulation | no unknown control output | 163 outputs known | r62 |
| context init tables against H.265 and H.266 | every context | HEVC 519 of 519; VVC 1,134 of 1,134 after the correction | r62 |
| coverage | 90% lines and branches | 100% and 100% at both levels | r62 |
| mutants, `wps_port` / `wps_top` | 26 of 30 and 14 of 20 | 29/30 and 20/20 / 28/30 and 20/20 | r62 |
| progress-to-grant latency | at most 12,222 ps | 8,897 ps | r62 |
| snapshot load | at most 180 cycles | 197 (184 in the workload run), measured at the pins | r62 |
| snapshot load, the interval that the interface bounds | at most 180 cycles | 192 in `engines` (a port's own writes ahead of its read), 167 in every other run | r62 (`check-snapshot`) |

The specification's cell limits are twice its estimates (20,000 per port,
15,000 at the top). The design is measured against the estimates, and the
difference is listed as an open item rather than used as margin.

## Open

Each miss stands in `signoff/pending` with its figure and cause; the
figures are r64's for the top and r62's for the partition unless another
run is named. By class,
with the pending key:

- Partition `clk_core` skew (`clock_skew_port`, own check): 84.3 ps at SS
  against 80. Attempts: r53 (100.3 ps), r59 (84.3 ps, the layout of the
  release), r58 (a second balance on global-route parasitics, 74.1 ps on a
  calibrated estimate, 50 ps of setup lost, not routed). The early register
  (`u_fifo_down.u_read_sync.stage1[1]`) is the same in every run; the cause
  is the long clock nets of the clock-gated CTX-buffer entries, whose 64
  registers spread over the partition's height, so the next step is to keep
  each entry's registers together. The FIFO macro's read clock pin reaches
  77.0 ps at TT, which no limit covers.
- Top setup (`wps_top:slack:setup/func/SS`, `output_setup/func/SS`): -7.4
  ps on 5 endpoints after the ECO stage (r64), the partitions' progress
  counts into the scoreboard, a one-cycle compare across half the die
  (r48 -44.4 ps, r62 -70.3 ps routed, r63 -10.1 ps and r64 -7.4 ps after
  the ECO's repair); -71.6 ps on 13 scan outputs, whose functional output
  budget the partitions' later clock no longer leaves (met in r48), a path
  from a partition register to a port that the top's ECO cannot shorten.
- Top hold in shift (`wps_top:slack:hold/shift/*`): -1.2 ps at FF on one
  scan hop (`scan_in[1]` into the fabric), met at SS and TT, after the ECO
  stage's shift pass (r48 -105.4 ps, r60 -131.5 ps, r62 -71.9 ps, r63 -4.0
  ps). The pass reads sign-off's shift constraints, so its hold repair sees
  sign-off's checks; the remaining gap is the difference between its timing
  and sign-off's at FF.
- Engine inputs at the top (`wps_top:slack:hold/func/*`, 1,048 endpoints,
  -232.1 ps at SS): sign-off times them from the clock port, because its
  mean clock arrival leaves the hardened partitions out while their
  registers are the ones the budget counts from. This row starts with
  `tool:`; it was tried again with signoff 1.6d in r64 and still stands.
  The project's flat timing stands in for it: every engine clock path holds
  there by 9.5 ps or more at FF. They are the only func hold misses left at
  the top.
- Flat timing of both levels (`flat_timing_top`, own check, r64): setup
  -130.3 ps at SS from the `scan_in` ports into the partitions'
  synchroniser scan inputs, which sign-off's functional mode cuts by
  holding `scan_en` at 0 and the flat session does not (the ECO's shift
  hold buffers lengthen them), and -8.7 ps on functional paths from the
  fabric into the partitions' request registers; hold -18.0 ps at SS and
  -38.3 ps at FF from the partitions' request registers into the top's
  fabric; in shift -89.6 ps at FF on the partitions' own engine-to-core
  crossings (-153.1 ps before the ECO's engine chains).
- Top clock-pin slew (`wps_top:clocks:slew/*`): 134.3 ps at TT on 24 pins
  (limit 60), leaf nets of gated branches that run up to 51 um from their
  buffer. Splitting those leaves in the ECO left 571 routing violations
  beside the clock nets (r61), so they wait for the tree settings of the
  next build of the top. The data pins now meet the Liberty slew limit at
  every corner (12 over at SS in r62).
- Top clock tree (`clock_tree_top`, own check): skew across both levels
  154.1 ps at SS against 100 (r60 415.9 with r48's tree, r56 117.5 at
  global route, r62 149.7 routed); insertion to the partitions' registers
  578.5 ps passes (600), as does the skew inside a placed partition.
- The top's long descriptor nets reach the partitions' input pins with up
  to 1.5 ns of transition at SS (`u_port0/desc_data[44]`, r63). The
  partition's view sets no limit on its input pins, so no check covers it.
- Snapshot load (`wps_top:goals:bench_max_snapshot_cycles`): 197 cycles at
  the pins against the interface specification's 180-cycle bound, which
  leaves out the FIFO crossings. Timed inside the block by
  `check-snapshot`, every load takes 167 cycles or less, except one in
  `engines`, where engine 4 runs alone and the read request waits 23 cycles
  behind the port's own upstream LINE writes: 192 cycles from the port
  becoming idle. Giving the read precedence in the partition's request
  register would need a guard against a read of a snapshot or line that the
  port's own queued writes still have to make, so the RTL is left as it is.
- Mutant survivors: one at the partition and two at the top, above both
  bars; the verification plan argues that each is equivalent.
- Context init tables (`ctx_tables`): every entry of the HEVC (range
  extensions included) and VVC tables is compared with clause 9.3.2.2 of
  H.265 and H.266 by `make check-ctx-tables`, with the values typed in from
  the reference decoders' tables, since the standards' text could not be
  read; the VVC table was corrected in 203 entries after freeze and now
  matches. The palette slot order and the HEVC range-extension positions
  are not checked (Context tables).
- Power at the top (241.7 mW) counts each partition with its own run's
  17.3 mW and the memories by their typical views: an estimate.
- The func and shift passes of the top's ECO stage share routing code
  with the partition's ECO stage, and two of its procedures differ only in
  the direction of their paths; the shared code is written out twice.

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
- The partition: SIGNOFF PASS on its ECO variant (r59, and again in the
  release run r62 from a clean checkout, byte-identical through detailed
  routing), with its scan shift, hold-buffer share, Gray-bus spread,
  insertion and engine-clock skew met.
- The hold-buffer and SLVT shares of both levels, scan shift of every
  chain at both levels, the four-state reset simulation and the context
  tables (r62).
- At the top: levels, DRC, LVS, equivalence, IR drop, crossings, SDC and
  exceptions pass in sign-off (r62, and after the ECO in r64);
  `clk_core` insertion to the partitions' registers (578.5 ps) and the
  skew inside a placed partition pass (own check, r64).
- The top's ECO stage routes clean (r63, r64): a func pass and a shift
  pass on the routed top, stepped detailed routing from 4,691 to 0
  violations in six passes. After it, output hold in shift and the data
  pins' Liberty slew limit are met at every corner, and func hold at the
  top is met everywhere but on the engine inputs of the `tool:` row (r64).
- `make signoff` from a clean checkout, end to end (r62), and `make views`
  with its read-back of the top's views at every corner and mode (r62, and
  before on r26 and r48).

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
| `make -f flow/flow.mk port-eco`, `top-eco` | each level's scripted ECO on its routed database, in flow variant `eco` (judged with `signoff run ... -D variant=eco`). The partition's ran to GDS in r51 and copies the routed block when it finds no violation (r59, r62); the top's runs a func and a shift pass and routes both passes' nets once (r63, r64, 44 min on 12 threads) |
| `signoff run signoff/wps_port.toml`, then `signoff/wps_top.toml` | whole sign-off of each level, partition first |
| `make signoff` | from a clean checkout, both levels to GDS, the partition with its ECO stage (its views from the ECO's database), the top with its ECO stage (`SIGNOFF_TOP_VARIANT=base` judges the routed top without it), whole sign-off of each level, then every own check; writes `build/signoff/summary.txt` and exits non-zero unless both levels give SIGNOFF PASS and every own check passes (SIGNOFF OPEN is not a pass); `JOBS` sets the top's sign-off `-j`, `SIGNOFF_PORT_JOBS` (3) the partition's, which runs beside the top's build (the top's sign-off waits for it, since its levels check needs the partition's GDS judged first), `SIGNOFF_RECORD=1` adds `--record`; takes hours, outside CI |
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
