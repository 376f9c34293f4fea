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

![wps_top after its ECO stages and threshold swaps, density map (run r78)](runs/img/r78_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the own checks, the
verification plan and the design review are in `doc/` (reStructuredText).

## Status

The RTL changed after its freeze at `690361f`, to mend four faults at
the ports of `wps_top`, each shown by a bench test that failed before and
passes since (`enable_mask`, `barrier_progress`, `seq_wrap`, `line_busy`):
each port's enable now follows the ENABLE mask as taken at barrier rows, a
barrier row and `STATUS.IDLE` wait for every progress pulse, a snapshot
tag lapses 256 rows after it, and each partition sends its store reads on
a channel of its own (specification, "RTL freeze"). On that RTL the bench
(twelve runs, sixteen tests), coverage and mutants pass at both levels,
and so do the four-state reset, snapshot-load and context-table checks.

The partition was laid out again on the new RTL in r76 and signed off:
**SIGNOFF PASS for `wps_port`** (27 checks; setup +18.5 ps at SS, hold
+7.9 ps at FF, at `50dc848`). The top was built on those views in r76
(routed clean), and its two ECO rounds and threshold swaps were run again
in r78 with the scripts of `e331370`, whose design repair splits long
nets and sizes what it adds on the routed top's own wire figures. The
top's whole sign-off on r78's final database (`signoff run
signoff/wps_top.toml -D variant=vt -D port_variant=eco` at `e331370`)
passes 26 checks, DRC (0 violations), LVS, equivalence, routing, IR drop
(1.57%), clocks, crossings, bench, coverage, mutants, gate-level
simulation and levels among them. It meets slew at every corner (r77: 15
pins at SS up to 575.4 ps), setup at SS at every endpoint but the eight
engine clocks' scan outputs of a `tool:` row (worst `clk_core` path
+30.6 ps), shift hold at every corner (+9.9 ps at FF), and func hold at
every endpoint but the 1,048 engine inputs of the other `tool:` row
(`check-hold` passes: SS +14.0 ps, FF +9.9 ps). Its verdict was SIGNOFF
FAIL on one item, the slew row of `signoff/pending`, which it no longer
needed and which is removed; `signoff run --only electrical,slack` on the
same database then reads electrical PASS and slack OPEN. Every miss of
the top's sign-off is on a pending row: the two `tool:` rows and the
snapshot load at the pins (goals, 385 cycles against 180). The own checks
that miss are the clock trees (skew across levels 147.8 ps against 100,
and inside each placed partition 82.9 to 83.8 ps against 80) and the flat
timing of both levels (Open).
The block is **not signed off**; release 1.0 (commit `7c0b8b3`, run r62)
is of the RTL before `690361f`, and `signoff run --release` was not run.

Figures come from the runs in `runs/` (each has a record there) and from
the function checks and RTL checks named in the table; the commit is the
one whose files the run used. Main adds after `e331370` the constraints
chapter's account of the ECO, the run record of r78, its sign-off figures
and pending rows, and this page; no flow, constraint or RTL file changed
after `e331370`, whose stage keys match every stage of r76's and r78's
build, so a build of main runs those stages on the same inputs. Rows that name r68 for
the top are of the RTL before `690361f`.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,822 | r76 |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 21,507 logic cells (23,574 in all) | r78 (sign-off) |
| cells, both levels | about 175,000 | 173,523 (sign-off's count over both levels); placed: 8 x 22,885 and 31,532 | r76, r78 |
| die area, `wps_port` / `wps_top` | at most 7,139 / 117,763 um2 | 7,138.8 / 117,762.1 um2 | r76, r78 |
| utilization, `wps_port` / `wps_top` | 54% / 64% at the floorplan | 59.2% after its ECO / 64.5% after its ECO stages | r76, r78 |
| setup WNS at SS, routed, `wps_port` | 0 | +18.5 ps (r75: +26.5 ps) | r76 |
| hold WNS, routed, `wps_port` | 0 | +7.9 ps (FF) | r76 |
| setup WNS at SS, `wps_top` after its ECO stages and threshold swaps | 0 | met: +30.6 ps worst in sign-off's report outside the `tool:` row's scan outputs (`u_port1` to the compare `u_scoreboard.grant_count[0]`; r76: -42.8 ps on 32 compares); output setup -48.1 ps on 8 scan outputs of the engine clocks (`tool:`) | r78 |
| hold WNS, `wps_top` after its ECO stages and threshold swaps | 0 | func -253.8 ps SS, -165.7 ps FF on the engine inputs alone (`tool:`), the rest +14.0 ps SS, +9.9 ps FF (`check-hold`); shift +12.9 ps SS, +9.9 ps FF | r78 |
| slew and capacitance, `wps_top` | Liberty and SDC limits | met at SS, TT and FF in both modes after the ECO stages (r77: 15 pins at SS up to 575.4 ps; routed before the ECO stages: 63 pins at SS up to 346.5 ps, r76) | r78 |
| flat timing of both levels, one stitched SPEF | no negative slack | func setup -137.3 ps SS (engine clocks' scan inputs into the partitions' synchronisers, the `tool:` rows' cause); func hold +14.0 ps SS, +7.9 ps FF; shift hold -112.8 ps SS, -123.9 ps FF (partitions' Gray crossings); engine outputs' shift hold -31.6 ps FF | r78 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 1,026, 2.90% / 2,053, 4.39% | r76, r78 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 4.53% / 11.96% (3,772 of 31,532 cells) | r76, r78 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 324.5 ps, 51.6 ps at SS | r76 |
| `clk_core` insertion and skew in a partition, with common-path credit | 350 ps, 80 ps | 333.7 ps, 83.6 ps at SS (47.4 ps at the late derate alone; r75: 345.0 and 83.4 ps) | r76 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 558.0 to 572.4 ps; 147.8 ps at SS from `u_snapshot.gen_bank_hold[4].hold_data[41]` (419.3 ps) to `u_port3/u_buffer.g_entry[20].value[4]` (572.4 ps), 92.2 ps at the late derate alone; 126.2 ps at FF | r78 |
| `clk_core` skew inside a partition in place | 80 ps | 82.9 to 83.8 ps at SS | r78 |
| clock-pin slew at TT | 60 ps | partition met in sign-off (r76); top 51.1 ps in sign-off (r78) | r76, r78 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 137.6 ps (`u_eng.u_grant_sync`), 208.7 ps | r76 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 1.57% at the top (r78), 0.55% in the partition (r68) | r76, r78 |
| power at TT, workload run (estimate) | none | 17.5 mW a partition (r68); 242.7 mW in all (r78) | r68, r78 |
| scan shift, every chain | all pass | partition 4 chains, 4,612 flops (r76); top 36 chains, 41,397 flops (r78) | r76, r78 |
| four-state reset simulation | no unknown control output | 171 outputs known | `check-reset` at `690361f` |
| context init tables against H.265 and H.266 | every context | HEVC 519 of 519; VVC 1,134 of 1,134 after the correction | r68, CI at `690361f` |
| coverage | 90% lines and branches | 100% and 100% at both levels | function checks at `690361f` |
| mutants, `wps_port` / `wps_top` | 26 of 30 and 14 of 20 | 29/30 and 20/20 / 28/30 and 19/20 | function checks at `690361f` |
| progress-to-grant latency | at most 12,222 ps | 8,897 ps in `workload` and every run at 900 MHz but `seq_wrap`, whose engine clocks share `clk_core`'s edges: 10,000 ps | function checks at `690361f` |
| snapshot load at the pins, from the last SNAP beat | at most 180 cycles | 385 in `line_busy`, whose capture waits behind the busy line store; 197 in `clocks`, 184 in `workload` | function checks at `690361f` |
| snapshot load, the interval that the interface bounds | at most 180 cycles | 170 at worst over 303 loads (line store busy from every port in `line_busy`), 167 in the other runs; `line_busy` reads 169 at worst from the pins | `check-snapshot` at `690361f` |

The specification's cell limits are twice its estimates (20,000 per port,
15,000 at the top). The design is measured against the estimates, and the
difference is listed as an open item rather than used as margin.

## Open

Each miss stands in `signoff/pending` with its figure and cause. Figures
are r78's (the top) and r76's (the partition) unless another run is named.

- Engine clocks' ports at the top, two `tool:` rows. Sign-off counts port
  budgets from the mean clock arrival at the registers, and its mean leaves
  the hardened partitions out, so for the engine clocks, whose registers
  all lie inside the partitions, the budgets count from the clock port,
  about 330 ps ahead of the registers. Hence the engine inputs' hold
  (`wps_top:slack:hold/func/*`, 1,048 endpoints, -253.8 ps at SS) and the
  engine clocks' scan outputs' setup (`wps_top:slack:output_setup/func/SS`,
  8 outputs, -48.1 ps at SS). Both were tried again with signoff 1.6d on
  r76, r77 and r78 and stand. The hold row's key covers every func hold item of
  the top, so the own check `check-hold` (one of `make signoff`'s checks)
  times the top on its own layout and views at SS and FF with the engine
  inputs set aside and fails on any other endpoint below 0; the row stands
  only while it passes. On r78's final database it passes (SS +14.0 ps,
  FF +9.9 ps). The flat timing of both levels (`flat_timing_top`, own check) counts
  these budgets from the partitions' registers and stands in: the engine
  inputs hold by +50.7 ps at SS and +21.2 ps at FF in func, and the scan
  outputs meet setup by +269.8 ps at SS. Its own misses are the
  engine clocks' scan inputs in func setup (-137.3 ps at SS, timed there
  from the partitions' `clk_eng` registers), the partitions' Gray
  crossings in shift hold (-112.8 ps at SS, -123.9 ps at FF; the capture
  clock crosses the top's wire into the partition pin) and the engine
  outputs' shift hold at FF (-31.6 ps).
- Top clock tree (`clock_tree_top`, own check, one stitched SPEF over both
  levels): skew across both levels 147.8 ps at SS against 100 (92.2 ps at
  the late derate alone; 126.2 ps at FF), from the top's
  `u_snapshot.gen_bank_hold[4].hold_data[41]` (419.3 ps) to
  `u_port3/u_buffer.g_entry[20].value[4]` (572.4 ps); insertion to the
  partitions' registers 558.0 to 572.4 ps, within the 600 ps; skew inside
  each placed partition 82.9 to 83.8 ps, the partition's own miss (row
  below). The top's tree shares only the root mux with the partitions'
  branch, so a partition's own spread (111 to 113 ps in place before
  common-path credit) already exceeds the limit unless the trees share
  more of their path. A trial with the top's 57 clock gates upsized to
  ICGx3 (r75) halved the gates' delays, but its faster branches landed up
  to one 30.8 ps balance step short; the top's balance needs a finer step
  first.
- Partition `clk_core` skew (`clock_skew_port`, own check): 83.6 ps at SS
  against 80 (insertion 333.7 ps within 350), between a free register of
  the queue and a CTX-buffer entry's, which share only the partition pin.
  The cause is the long clock nets of the clock-gated CTX-buffer entries,
  whose 64 registers spread over the partition's height; the next step is
  to keep each entry's registers together. Tried: a second balance on
  global-route parasitics (r58, r74), a fine pass of BUFx6f (r72), chains
  stood at their load (`7402e73`, 83.4 ps in r75). Trial r79 (branch
  `port-entry-array`, `3758469`, not merged) placed each entry's registers
  in a stripe of rows of its own: 68.0 ps at SS and 316.2 ps of insertion
  after the partition's ECO stage, setup +40.5 ps, 9.8% less routed wire,
  but sign-off fails its IR drop (1.23% against 1%, r76: 0.55%) at clock
  trunk buffers that the tree put at the core's edge beside the left FIFO
  macro's corners, in rows that the grid feeds from one side. Trial r80
  (`a02d9ea`, the same branch) leaves no row within the macros' grid
  halo: IR drop 0.55%, skew 74.6 ps, insertion 311.6 ps, setup +10.6 ps,
  hold +6.3 ps; its whole sign-off passes every design check and fails
  only the record, which holds r76's figures. Taking it into main means
  building the top again on its views (about six hours), which no run
  has done.
- Snapshot load at the pins (`wps_top:goals:bench_max_snapshot_cycles`):
  385 cycles in `line_busy` from the last SNAP beat to the last CTX beat,
  against 180. The figure adds both FIFO crossings and the capture, whose
  SNAP words share the producing port's write channel with its LINE writes
  and wait behind them while the line store is busy. The interface
  specification bounds the load from the later of the slot's tag and the
  consumer port's idle; since each port sends its reads on a channel of
  its own (`690361f`), that interval is 170 cycles at worst in every run
  (`check-snapshot`), and `line_busy`'s own reading from the port's idle at
  the pins is 169 cycles.
- Mutant survivors: one at the partition and three at the top, above both
  bars; the verification plan argues that each is equivalent.
- Context init tables (`ctx_tables`): every entry of the HEVC (range
  extensions included) and VVC tables is compared with clause 9.3.2.2 of
  H.265 and H.266 by `make check-ctx-tables`, with the values typed in from
  the reference decoders' tables, since the standards' text could not be
  read; the VVC table was corrected in 203 entries after freeze and now
  matches. The palette slot order and the HEVC range-extension positions
  are not checked (Context tables).
- Power at the top counts each partition with its own run's figure and the
  memories by their typical views: an estimate.
- The ECO scripts: the top's ECO stage shares its routing code with the
  partition's ECO stage, and its leaves pass locks and legalises new cells
  with a loop that the top's post-tree script also has; both are written
  out twice (`duplicates`). The threshold swaps' hold guard refused no
  swap in r67, r68 and r77 (325 swaps); the stage logs count the swaps
  kept but not those refused, so r78's 327 swaps do not show it. The
  design repair's wire estimate (0.060 kohm and 0.35 fF per um) is the
  measure of the routed top's ECO nets in r77, not a figure of the kit.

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
- The partition: SIGNOFF PASS on its ECO variant (r59, again in the
  release run r62 from a clean checkout, byte-identical through detailed
  routing, in r68 on the RTL with reads first, in r72, in r75, and in r76 on
  the RTL of `690361f`), with its scan
  shift, hold-buffer share and engine-clock skew met (its `clk_core`
  insertion was met up to r68, read 360.3 ps against 350 in r72 and is
  met again in r75, 345.0 ps; its Gray-bus spread was met on r59's
  layout, missed on r68's and met on r72's and r75's).
- The partition's Gray-bus spread (issue item 12): each bus's source
  registers and first synchroniser stages are placed together, each side
  goes onto one clock leaf, and every bit gets the same hold cell; worst
  134.3 ps against 200 in r72 and in r75 (r68: 207.9 ps).
- The hold-buffer and SLVT shares of both levels, scan shift of every
  chain at both levels, the four-state reset simulation and the context
  tables (r62, r68).
- The snapshot load inside the block (`check-snapshot`): 170 cycles at
  worst in every run, the line store busy from every port included, since
  each port sends its reads on a channel of its own (`690361f`).
- At the top: levels, DRC, LVS, equivalence, IR drop, SDC, exceptions,
  clocks (clock-pin slew at TT 51.1 ps against 60), crossings, gate-level
  simulation, bench, coverage and mutants pass in sign-off (r78, and r62
  to r68 on the RTL before `690361f`); hold in shift is met at every
  corner, and capacitance since the ECO repairs it with a margin.
- Slew at the top (r77: 15 pins over 320 ps at SS up to 575.4 ps, on long
  nets whose buffers an ECO round had added for an ideal wire or stepped
  up and routed again): the ECO's design repair splits nets on the routed
  top's own wire figures, to within 5% of the limit, and the shift pass
  no longer steps buffers up (`e331370`); electrical passes in r78's
  sign-off, no pin over its limit at SS, TT or FF in either mode.
- Setup at the top, the scoreboard's `prog_` compares among it (r76
  -42.8 ps after the ECO stages): an ECO resize's nets keep their
  extracted wire in the ECO's session, but the nets that a round routes
  again come back longer, on lower layers, so the ECO's func pass and the
  threshold-swap stage repair setup by SLVT swaps alone, which keep every
  wire; met in r78's sign-off (+30.6 ps worst outside the `tool:` row's
  scan outputs, on the compares).
- The top's ECO stage routes clean (r63 to r65): a leaves pass that splits
  the slow clock leaves and routes them, then a func pass and a shift pass
  on the routed top, stepped detailed routing from 4,780 to 0 violations
  in six passes. Its sessions time the registers behind clock gates in
  shift as sign-off does, and its shift hold reading after routing agrees
  with sign-off's to within 1 ps (r65). Output hold in shift is met at every
  corner (r68, r77, r78). The split leaves hang beside their old buffer since r67 (skew across levels
  168.6 to 154.4 ps on the unstitched reading).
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
| `make -f flow/flow.mk port-eco`, `top-eco` | each level's scripted ECO on its routed database, in flow variant `eco` (judged with `signoff run ... -D variant=eco`). The partition's ran to GDS in r51 and copies the routed block when it finds no violation (r59, r62); the top's splits the slow clock leaves and routes them in a pass of its own, then runs a func pass (slew and setup by threshold swaps, the slew left by the design repair, hold) and a shift pass, and routes both passes' nets once (r78: 62 min, 53 of them routing 402 nets) |
| `make -f flow/flow.mk top-vt` | threshold swaps on the top's ECO result (flow variant `vt`): the drivers of nets over their slew limit and the cells of the failing setup paths at SS go to their SLVT twins, which keep footprint and pin shapes, so nothing is routed again; each swap is kept only where hold holds at SS, TT and FF, and a shift session fails the stage if shift hold is lost; then the final report and GDS (r78: no swap needed, about 8 min); `top-vt-selftest` gives the shift session 200 ps of hold uncertainty and expects the stage to stop |
| `make -f flow/flow.mk top-eco2` | a second round of the top's ECO stage on the first round's routed and extracted result (flow variant `eco2`, `top_eco_round2.tcl`), where the first round's new nets have their wires; it copies its source when it finds no violation and routes nothing when it only swaps; `top-vt` reads its result (`TOP_VT_FROM`, `eco2` by default), so `make signoff` runs it (r78: 43 min, 57 nets routed) |
| `signoff run signoff/wps_port.toml`, then `signoff/wps_top.toml` | whole sign-off of each level, partition first |
| `make signoff` | from a clean checkout, both levels to GDS, the partition with its ECO stage (its views from the ECO's database), the top with its ECO stage, its second round and its threshold swaps (`SIGNOFF_TOP_VARIANT=eco` judges the ECO's result, `base` the routed top), whole sign-off of each level, then every own check; writes `build/signoff/summary.txt` and exits non-zero unless both levels give SIGNOFF PASS and every own check passes (SIGNOFF OPEN is not a pass); `JOBS` sets the top's sign-off `-j`, `SIGNOFF_PORT_JOBS` (3) the partition's, which runs beside the top's build (the top's sign-off waits for it, since its levels check needs the partition's GDS judged first), `SIGNOFF_RECORD=1` adds `--record`; takes hours, outside CI |
| `make views` (default) | hand-off views of both levels under `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) from the final database of the top's threshold swaps or ECO, and the partition's ECO, where one exists, and their read-back (Views chapter); `make views-readback-selftest` feeds the read-back bad SPEFs |
| `make checks` | own checks (scan, reset, snapshot load, context tables, clock trees, targets, flat timing, the top's func hold with the engine inputs set aside), those on layouts on both final layouts; `make check-selftests` feeds each a bad input |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the ordering models |

Stages are keyed on the content of their inputs, so a stage runs again only
when an input changed. Each level runs on a pinned thread count
(`PORT_THREADS` 8, `TOP_THREADS` 12, 8 and 12 for the ECO stages, and 12 for the threshold swaps).
OpenROAD reads a stage's script as the stage runs, so a script must not be
edited while a run uses it (r57 failed that way). `build/` holds every result and can be
removed.
