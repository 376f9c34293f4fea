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

![wps_top after its ECO and threshold-swap stages, density map (run r68)](runs/img/r68_wps_top.png)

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

The partition has been laid out again on the new RTL in r76 (`make
signoff` at `e4f1ebd`): routed clean, its ECO stage routed clean, views
written, and signed off: **SIGNOFF PASS for `wps_port`** (27 checks;
setup +18.5 ps at SS, hold +7.9 ps at FF, at `50dc848`). The top was built
on those views in r76 through detailed route (clean), its ECO stage, the
second round and the threshold swaps. Sign-off's timing groups on that
final database fail: setup -42.8 ps at SS on 32 scoreboard compares (the
ECO's setup repair lost 147 ps once its nets were routed), and slew on 24
pins at SS up to 535.5 ps, 19 at TT and 16 at FF, on nets that the ECO
rounds rerouted. Func hold there misses only on the 1,048 engine inputs
of the `tool:` row, and `check-hold` passes (SS +11.1 ps, FF +9.1 ps);
shift hold is met. The top's whole sign-off, its other own checks and its
layout picture on the new RTL have not been made. The block is **not
signed off**; release 1.0 (commit `7c0b8b3`, run r62) is of the RTL
before `690361f`, and `signoff run --release` was not run.

Figures come from the runs in `runs/` (each has a record there) and from
the function checks and RTL checks named in the table; the commit is the
one whose files the run used. Main adds after `e4f1ebd` the run record of
r76, the pending rows and this page; no flow file changed, so a build of
main repeats r76's stages. Rows that name r68 or r75 for the top are of
the RTL before `690361f`.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,822 | r76 |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 20,863 logic cells (22,894 in all) | r68 (as r62) |
| cells, both levels | about 175,000 | 171,991 (8 x 18,891 partition logic cells and the top's 20,863, buffers and ties aside); placed: 8 x 22,776 and 30,878 | r68 |
| die area, `wps_port` / `wps_top` | at most 7,139 / 117,763 um2 | 7,138.8 / 117,762.1 um2 | r68 |
| utilization, `wps_port` / `wps_top` | 54% / 64% at the floorplan | 59.2% after its ECO (r76) / 64.5% after routing (r68) | r76, r68 |
| setup WNS at SS, routed, `wps_port` | 0 | +18.5 ps (r75: +26.5 ps) | r76 |
| hold WNS, routed, `wps_port` | 0 | +7.9 ps (FF) | r76 |
| setup WNS at SS, `wps_top` after its ECO and threshold swaps | 0 | -42.8 ps on 32 compares (routed before its ECO: -53.3 ps on 45); output setup -48.1 ps on 8 scan outputs of the engine clocks (`tool:`); sign-off timing groups only | r76 |
| hold WNS, `wps_top` after its ECO and threshold swaps | 0 | -253.8 ps func SS, -165.7 ps FF (engine inputs alone, `tool:`); the rest of func hold +11.1 ps SS, +9.1 ps FF (`check-hold`); shift met at every corner | r76 |
| slew and capacitance, `wps_top` | Liberty and SDC limits | capacitance met; slew over 320 ps on 24 pins at SS up to 535.5 ps, 19 at TT and 16 at FF, after the ECO stages (routed before them: 63 pins at SS up to 346.5 ps) | r76 |
| flat timing of both levels, one stitched SPEF | no negative slack | func setup -168.1 ps SS (engine clocks' scan inputs, the `tool:` rows' cause), -23.8 ps on the compares; func hold +16.6 ps SS, -0.8 ps FF; shift hold -170.8 ps SS, -199.0 ps FF (partitions' Gray crossings) | r68 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 1,026, 2.90% (r76) / 2,878, 6.23% (r68; before its ECO 2,365, 5.07% in r75) | r76, r68 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 4.53% (r76) / 11.78% (r68; before its ECO 13.55% in r75) | r76, r68 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 324.5 ps, 51.6 ps at SS | r76 |
| `clk_core` insertion and skew in a partition, with common-path credit | 350 ps, 80 ps | 333.7 ps, 83.6 ps at SS (47.4 ps at the late derate alone; r75: 345.0 and 83.4 ps) | r76 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 561.0 to 574.8 ps, 139.8 ps at SS, the top before its ECO (r68 after its ECO: 617.5 to 698.0 and 291.7 ps); r76 at global route: the top's registers 498.8 to 542.0 ps, the partitions' 518.1 to 520.4 ps | r75, r76 |
| `clk_core` skew inside a partition in place | 80 ps | 83.3 to 83.4 ps at SS | r75 (r74: 98.3 ps) |
| clock-pin slew at TT | 60 ps | partition met in sign-off (r76); 54.5 ps at the top after its ECO (r68), 80.0 ps on 19 pins of one leaf before its ECO (r75), for the ECO's leaves pass | r68, r75 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 137.6 ps (`u_eng.u_grant_sync`), 208.7 ps | r76 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 0.55% port, 0.80% top | r68 |
| power at TT, workload run (estimate) | none | 17.5 mW a partition; 243.2 mW in all | r68 |
| scan shift, every chain | all pass | partition 4 chains, 4,612 flops (r76); top 36 chains, 41,052 flops (r68) | r76, r68 |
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

Each miss stands in `signoff/pending` with its figure and cause; the
figures are r68's unless another run is named. By class, with the pending
key:

- Setup at the top (`wps_top:slack:setup/func/SS`, new in r68): -23.3 ps
  at SS on two scoreboard compares, from `u_port0/prog_count[6]` into
  `u_scoreboard.grant_count[31]`. The ECO's func pass repaired setup to
  +30.1 ps in its session, and the routed result read -39.9 ps, because the
  nets that a round creates time as ideal wires until they are routed (two
  new HB4xp67 on `parser_data[24]` took 336 ps once routed). The second
  round cannot repair setup (SIGSEGV in the global router, r66 and r68),
  and the threshold swaps stopped at -23.3 ps with every cell on the path
  SLVT already. r67 met setup on the partition of r59. The fix is at the
  cause (issue item 5): the `prog_count` nets on the upper layers with
  repeaters, and the compare placed where the eight buses balance. r72's
  routed top before its ECO reads -86.1 ps, +0.3 ps at global route: 40.3
  ps of the gap is the clock (partition pins 23.2 ps later, the
  scoreboard's registers 17.1 ps sooner than the global route's balance),
  46.1 ps the data nets' wire. r73 counts the partitions' registers 40 ps
  later in the global route's balance and repairs with a 50 ps setup
  margin: -40.3 ps on 21 compares routed before its ECO, +52.2 ps at global
  route. The stage's timing still reads the routed path 92.5 ps
  optimistic (40.7 ps of clock, 51.8 ps of data wire on two long nets that
  run partly on M2 and M3), so the margin is now 95 ps (+93.3 ps at global
  route in a trial, not routed). The global route's resistance-aware
  layer assignment now puts these nets on M6 and M7 (`4cdf080`). r74,
  routed with both before its ECO: -3.2 ps on 2 compares (`u_port7/prog_count[1]`
  to `grant_count[2]`); `grant_count[69]` reads +98.0 ps at global route
  and +23.5 ps routed, a gap of 74.5 ps (31.1 ps of clock, 43.4 ps of
  data). The ECO stage's setup pass has not been run on it. r75, the top
  built anew on r75's partition, routed before its ECO: -1.7 ps on one
  compare (`u_port7/prog_count[1]` to `grant_count[6]`), +96.2 ps at
  global route.
- Slew at the top (`wps_top:electrical:slew/*/SS`, new in r68): six
  compare inputs on one net at 323.3 ps against 320 ps at SS. The ECO's
  slew step judged a buffer by its own pin, and the wire to its nine loads
  added the rest. The step now judges the loads as well (in no layout yet).
  r75 before its ECO: 25 pins at SS up to 343.6 ps, 8 at TT and 6 at FF
  up to 330.0 ps, for the ECO stage's slew pass.
- Partition `clk_core` skew (`clock_skew_port`, own check): 83.6 ps at SS
  against 80 in r76 (the RTL of `690361f`, 333.7 ps of insertion), and 83.4 ps in r75, the partition rebuilt with `7402e73` through its ECO
  stage, with 345.0 ps of insertion within the 350, between a free
  register of the queue (`u_queue.waiting[1]`, 261.6 ps) and a CTX-buffer
  entry's (`u_buffer.g_entry[8]`, 345.0 ps), which share only the
  partition pin. r72: 98.6 ps, with 360.3 ps of insertion against 350
  (r68: 82.1 ps).
  The fine pass's BUFx6f cells stood at the upstream driver and drove up
  to 33 um of wire to the one buffer each feeds (20 to 29 ps routed, 16.3
  estimated); `7402e73` stands a chain ahead of a single load at that
  load, and a routed trial on r72's placement (no ECO) read 82.9 ps and
  343.9 ps (r72 before its ECO, same check: 97.1 and 358.4 ps). A second
  balance at the partition's global route was tried again (r74, branch
  `port-grt-balance`) and not taken: the global route's arrivals moved 10
  to 30 ps a leaf under incremental placement and rerouting.
  Attempts: r53 (100.3 ps), r59 (84.3 ps), r58 (a second balance on
  global-route parasitics, 74.1 ps on a calibrated estimate, 50 ps of setup
  lost, not routed), r72 (a fine pass of BUFx6f at the end of the tree
  balance, judged on the placement estimate: 98.6 ps routed). The cause is the long clock
  nets of the clock-gated CTX-buffer entries, whose 64 registers spread
  over the partition's height, so the next step is to keep each entry's
  registers together.
- Engine clocks' ports at the top, two `tool:` rows. Sign-off counts port
  budgets from the mean clock arrival at the registers, and its mean leaves
  the hardened partitions out, so for the engine clocks, whose registers
  all lie inside the partitions, the budgets count from the clock port,
  about 330 ps ahead of the registers. Hence the engine inputs' hold
  (`wps_top:slack:hold/func/*`, 1,048 endpoints, -262.5 ps at SS, deeper
  than r67's -232.1 ps since the views derate their check arcs) and the
  engine clocks' scan outputs' setup (`wps_top:slack:output_setup/func/SS`,
  8 outputs, -47.7 ps at SS). Both were tried again with signoff 1.6d in
  r65, r67, r68, r72, r73 and r74 (routed before the ECO: -263.0 ps and -17.1 ps) and still stand. The project's flat timing counts these
  budgets from the partitions' registers and stands in: in func the engine
  inputs hold by +61.7 ps at SS, and the scan outputs meet setup by +338.2
  ps at SS. The hold row's key covers every func hold item of the top, so
  the own check `check-hold` (`make check-hold`, one of `make signoff`'s
  checks) times the top on its own layout and views at SS and FF with the
  engine inputs set aside and fails on any other endpoint below 0; the row
  stands only while it passes. On r76's final database it passes (SS
  +11.1 ps, FF +9.1 ps); on r76's routed top before the ECO stages it
  failed on 12 endpoints at FF (down to -8.3 ps), which the ECO stages
  repaired. Both rows were tried again with signoff 1.6d on r76 and stand.
- Flat timing of both levels (`flat_timing_top`, own check, stitched
  SPEF): func setup -168.1 ps at SS on the engine clocks' scan inputs (the
  flat session times them from the partitions' `clk_eng` registers in
  func, the `tool:` rows' cause), then -23.8 ps on the compares that
  sign-off finds as well; func hold -0.8 ps at FF on three snapshot data
  bits into `u_port2`; shift hold -170.8 ps at SS and -199.0 ps at FF on
  the partitions' own Gray crossings between `clk_eng` and `clk_core`,
  whose capture clock crosses the top's clock wire into the partition pin.
  r67's descriptor-net miss (-390.4 ps on `desc_data[44]`) no longer shows
  among the worst paths.
- Descriptor nets into the partitions: on r68's top, 342 partition pins,
  most of them `desc_data` bits, see more slew than the partition's first
  cells allow (up to 1,028 ps at SS, a session figure). The partition
  views now give each data input a slew limit and its check arcs as tables
  over the input's transition (`cdfee87`, Views chapter), so that the
  top's design repair buffers these nets and sign-off judges the pins; in
  a session on r68's placed top the repair inserted 218 buffers on 102
  nets and left no pin over. That is in no layout yet.
- Top clock tree (`clock_tree_top`, own check, stitched SPEF): in r75, the
  top built anew on r75's partition, routed before its ECO, skew across
  both levels 139.8 ps at SS (84.1 ps at the late derate alone) from the
  top's `u_fabric.gen_request[7].data[43]` (429.1 ps, again behind its
  clock gate's ICGx1) to `u_port0/u_buffer.g_entry[8].value[4]`
  (574.8 ps); insertion to the partitions' registers 561.0 to 574.8 ps;
  skew inside each placed partition 83.3 to 83.4 ps. A trial with the
  top's 57 clock gates upsized to ICGx3 (r74's placement, tree stage and
  global route only) halved the gates' delays and passed the equivalence
  check, but its faster branches landed up to one 30.8 ps balance step
  short, so the top's registers spread wider at global route; it was not
  taken, and the top's balance needs a finer step first. In r74,
  the top routed with resistance-aware layers before its ECO, skew across
  both levels 157.3 ps at SS from the top's earliest register (428.4 ps)
  to the partitions' latest (591.7 ps); the top's registers spread 36 ps
  at global route and 58 ps routed. The earliest sits behind a clock
  gate whose ICGx1 drives 12.5 to 15.4 fF of wire to its branch's first
  buffer, 17.5 ps faster routed than the global route reads it, so the
  balance there padded that branch for time that routing took back. In r73,
  read on the routed top before its ECO, skew across both levels 142.9 ps
  at SS against 100, from the top's earliest register (441.8 ps) to the
  partitions' latest (590.6 ps, the partition's own miss), and insertion
  to the partitions' registers 579.3 to 590.6 ps, within the 600 ps; skew
  inside each placed partition 98.3 ps. In r72, before the global route's
  balance allowed for the routed trunk, skew across both levels 191.6 ps
  at SS against 100, insertion to the partitions' registers 624.5 to
  636.0 ps against 600 and skew inside each placed partition 98.3 to 98.4
  ps against 80; the eight partitions' latest registers lie within 11.5
  ps of each other now that the trunk keeps its own route. In r68: skew
  across both levels 291.7 ps at SS against 100, `clk_core` insertion to the
  partitions' registers 617.5 to 698.0 ps against 600 on all eight
  partitions, and skew inside each placed partition 82.2 to 85.2 ps against
  80. r67 read 188.8 ps, up to 634.7 ps and 82.9 to 86.7 ps. The r68 top
  was built anew on the new partition's views and clocks its earliest
  registers 39 ps sooner. The top's tree shares only the root mux with the
  partitions' branch, so a partition's own spread (127 to 136 ps in place
  before common-path credit) already exceeds the limit unless the trees
  share more of their path.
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
- Power at the top (243.2 mW) counts each partition with its own run's
  17.5 mW and the memories by their typical views: an estimate.
- The top's ECO stage shares its routing code with the partition's ECO
  stage, and its leaves pass locks and legalises new cells with a loop that
  the top's post-tree script also has; both are written out twice
  (`duplicates`). The top's ECO refuses a sequential library without the
  clock gates' arc condition but does not check it gate by gate, as the
  own checks now do. The threshold-swap stage's hold guard on a swap has
  never refused a swap, in r67 or r68.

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
- At the top: levels, DRC, LVS, equivalence, IR drop, crossings, SDC,
  exceptions and, since r65, clocks (clock-pin slew at TT 50.2 ps against
  60 in r67, 54.5 ps in r68) pass in sign-off (r62 to r68); hold in shift
  is met at every corner (r65, r67, r68), and capacitance since the ECO
  repairs it with a margin (r68).
- Setup of the `prog_` compares into the scoreboard (r48 -44.4 ps, r62
  -70.3 ps routed, r63 to r65 -10.1 to -2.9 ps after the ECO): the ECO's
  own repair lost 15 to 42 ps to routing because its upsized cells' nets
  came back longer, and the threshold-swap stage now takes the last of it
  on the routed result with 15 SLVT swaps and no routing (r67, +18.3 ps on
  the compares). On r68's new partition and top the compares miss again
  (Open).
- The top's ECO stage routes clean (r63 to r65): a leaves pass that splits
  the slow clock leaves and routes them, then a func pass and a shift pass
  on the routed top, stepped detailed routing from 4,780 to 0 violations
  in six passes. Its sessions time the registers behind clock gates in
  shift as sign-off does, and its shift hold reading after routing agrees
  with sign-off's to within 1 ps (r65). Output hold in shift and the data
  pins' Liberty slew limit are met at every corner (r68). The
  split leaves hang beside their old buffer since r67 (skew across levels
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
| `make -f flow/flow.mk port-eco`, `top-eco` | each level's scripted ECO on its routed database, in flow variant `eco` (judged with `signoff run ... -D variant=eco`). The partition's ran to GDS in r51 and copies the routed block when it finds no violation (r59, r62); the top's splits the slow clock leaves and routes them in a pass of its own, then runs a func and a shift pass and routes both passes' nets once (r65: 32 min for the leaves, 45 min for the rest, on 12 threads) |
| `make -f flow/flow.mk top-vt` | threshold swaps on the top's ECO result (flow variant `vt`): the cells of the top's failing setup paths at SS go to their SLVT twins, which keep footprint and pin shapes, so nothing is routed again; each swap is kept only where hold at the top's registers holds at SS, TT and FF, and a shift session fails the stage if shift hold is lost; then the final report and GDS (r67: 15 swaps, about 14 min; r68: 66 swaps); `top-vt-selftest` gives the shift session 200 ps of hold uncertainty and expects the stage to stop |
| `make -f flow/flow.mk top-eco2` | a second round of the top's ECO stage on the first round's routed and extracted result (flow variant `eco2`, `top_eco_round2.tcl`), where the first round's new nets have their wires; it repairs slew, capacitance and hold but not setup, whose repair stopped with SIGSEGV in the global router (r66, r68), and copies its source when it finds no violation; `top-vt` reads its result (`TOP_VT_FROM`, `eco2` by default), so `make signoff` runs it (r68: 31 min) |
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
