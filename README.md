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

![wps_top after its ECO stage, density map (run r65)](runs/img/r65_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the own checks, the
verification plan and the design review are in `doc/` (reStructuredText).

## Status

Release 1.0 is commit `7c0b8b3` (run r62). Since then the top's ECO stage
repairs both modes on the routed top and routes clean, a threshold-swap
stage (`top-vt`) takes the last setup misses on its result without routing
again, and `make signoff` judges the top after both. Its latest run, r67
(ECO at `ccf3ca0`, sign-off and own checks at `484793f`), gives **SIGNOFF
PASS for `wps_port`** (27 checks) and **SIGNOFF FAIL for `wps_top`** (25
checks pass) on one new miss, a pin 0.23 fF over its capacitance limit at
FF. With that miss added to the pending list (`26a6aae`), the top's
sign-off on the same build reads **SIGNOFF OPEN** (slack, electrical and
goals open, each miss on the list, two of them `tool:` rows). The block is
therefore **not signed off**, and `signoff run --release` was not run. r67
ran in a copy of r65's build folder, in which every stage up to the top's
routed database was up to date, so its partition and its routed top are
the release's. Setup at the top is met since r67 (+9.3 ps at SS), as are
shift hold and clock-pin slew since r65. The own checks of scan shift,
reset, context tables and targets pass; the clock-tree check (partition
skew 84.3 ps against 80; on the top, skew across levels 188.8 ps against
100, insertion to the partitions' registers 634.7 ps against 600 and skew
inside a placed partition 86.7 ps against 80), the snapshot-load check (192
cycles against 180) and flat timing (func setup -390.4 ps on a descriptor
net, shift hold -144.7 ps) miss. The flat sessions read one stitched SPEF
of the block since `8fe1f54`; r67's checks were run again with it, and
their first reading, which left out the top's part of each net into a
partition, is in the run record. The RTL is frozen at `fb59cce`, with one change after the freeze,
the VVC context table corrected at `d214f0d` (specification, "RTL
freeze").

Figures come from the runs in `runs/` (each has a record there); the
commit is the one whose files the run used. The partition's figures are
r62's (its layout is r59's, and r67's sign-off repeats them); the top's are
r67's unless another run is named. The commits after `484793f` add the
capacitance row, the records, the pending rows' final figures and the
documents, give the threshold-swap stage's shift session a self-test
input (`4123e94`), which leaves its commands unchanged, and make the flat
sessions read one stitched SPEF (`8fe1f54`, with which the top's clock-tree
and flat checks of r67 were run again).

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,621 | r62, 7c0b8b3 |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 20,863 logic cells (22,894 in all) | r62 |
| cells, both levels | about 175,000 | 171,455 (8 x 18,824 partition logic cells and the top's 20,863, buffers and ties aside); placed: 8 x 22,442 and 31,389 | r62; top placed r67 |
| die area, `wps_port` / `wps_top` | at most 7,139 / 117,763 um2 | 7,138.8 / 117,762.1 um2 | r62 |
| utilization, `wps_port` / `wps_top` | 54% / 64% at the floorplan | 58.4% / 64.5% after routing | r62 / r67 |
| setup WNS at SS, routed, `wps_port` | 0 | +65.6 ps | r62 (= r59) |
| hold WNS, routed, `wps_port` | 0 | +7.5 ps (FF, both modes) | r62 |
| setup WNS at SS, `wps_top` after its ECO and threshold swaps | 0 | +9.3 ps; output setup -71.7 ps on 13 scan outputs of the engine clocks (`tool:`, flat +381.0 ps) | r67 |
| hold WNS, `wps_top` after its ECO and threshold swaps | 0 | -232.1 ps func SS (engine inputs alone, `tool:`, flat +73.0 ps SS, +19.9 ps FF); shift met at every corner | r67 |
| slew and capacitance, `wps_top` | Liberty and SDC limits | slew met; one pin over capacitance at FF, 92.39 fF against 92.16 (`place11155`, `desc_data[44]`) | r67 |
| flat timing of both levels, one stitched SPEF | no negative slack | func setup -390.4 ps SS (`desc_data[44]` into the partitions' queues, see Open); func hold met (+16.2 ps SS, +5.1 ps FF); shift hold -121.6 ps SS, -144.7 ps FF | r67, checks at 8fe1f54 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 954, 2.78% / 2,897, 5.98% | r62 / r67 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 5.43% / 11.28% | r62 / r67 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 337.1 ps, 69.4 ps at SS | r62 |
| `clk_core` insertion and skew in a partition, with common-path credit | 350 ps, 80 ps | 332.9 ps, 84.3 ps at SS (49.0 ps at the late derate alone) | r62 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 634.7 ps, 188.8 ps at SS (576.2 and 154.4 ps without the top's clock wire into the partitions) | r67, checks at 8fe1f54 |
| `clk_core` skew inside a partition in place | 80 ps | 82.9 to 86.7 ps at SS (74.8 to 75.1 ps without the top's clock wire) | r67, checks at 8fe1f54 |
| clock-pin slew at TT | 60 ps | 57.0 ps partition (r62); 50.2 ps at the top (r67) | r62, r67 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 186.4 ps (`u_link.u_progress_sync`), 249.3 ps | r62 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 0.55% port, 0.80% top | r62, r67 |
| power at TT, workload run (estimate) | none | 17.3 mW a partition; 241.7 mW in all | r62, r67 |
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
figures are r67's for the top and r62's for the partition unless another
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
- Capacitance at the top (`wps_top:electrical:capacitance/*/FF`, new in
  r67): `place11155` drives `desc_data[44]` into five partitions at 92.39
  fF against its 92.16 fF limit at FF (89.74 fF in r65). The ECO stage did
  not touch the net and read no pin over its limit after routing, so the
  2.65 fF came with its rerouted neighbours and the small difference
  between the stage's extraction and sign-off's. The fix is a capacitance
  margin in the ECO's design repair, which needs the stage to run again.
- Engine clocks' ports at the top, two `tool:` rows. Sign-off counts port
  budgets from the mean clock arrival at the registers, and its mean leaves
  the hardened partitions out, so for the engine clocks, whose registers
  all lie inside the partitions, the budgets count from the clock port,
  about 330 ps ahead of the registers. Hence the engine inputs' hold
  (`wps_top:slack:hold/func/*`, 1,048 endpoints, -232.1 ps at SS) and the
  engine clocks' scan outputs' setup (`wps_top:slack:output_setup/func/SS`,
  13 outputs, -71.7 ps at SS). Both were tried again with signoff 1.6d in
  r65 and r67 and still stand. The project's flat timing counts these budgets from
  the partitions' registers and stands in: in func the engine inputs hold
  by +73.0 ps at SS and +19.9 ps at FF, and the scan outputs meet setup by
  +381.0 ps at SS. They are the only func hold and output misses left at
  the top.
- Flat timing of both levels (`flat_timing_top`, own check, r67 with the
  stitched SPEF): func setup -390.4 ps at SS from `u_dispatch.desc_data[44]`
  into the partitions' descriptor queues. `place11155` (the capacitance
  row's pin) drives 88.4 fF and about 12 kohm of wire to five partition
  pins, and the far partition's first hold buffer sees 1,577 ps of slew.
  Sign-off times the path through the partition's view, whose check arcs
  take no input slew. Func hold is met (+16.2 ps at SS, +5.1 ps at FF). In
  shift, hold misses by -121.6 ps at SS and -144.7 ps at FF on the
  partitions' own engine-to-core synchroniser crossings, and by -17.6 ps at
  SS on the engine inputs, whose partition registers the ECO's engine
  chains delay in shift for the engine outputs' hold.
- The flat sessions of the own checks (flat timing and the clock tree
  across levels) read one SPEF of the block since `8fe1f54`, in which
  `scripts/checks/spef_stitch.py` joins each net that crosses a partition
  pin into one net under the top's name. Before, the timer kept one part
  of such a net: a partition output was timed without the top's wire
  (34.2 ps of it on `u_port5`'s `req_hold`), and the top's clock wire into
  each partition pin was missing. r67's first reading of these checks had
  that fault, which made its func hold misses (-38.3 ps at FF) artefacts
  and hid the descriptor net's setup and the clock figures below.
- Top clock tree (`clock_tree_top`, own check, r67 with the stitched SPEF):
  skew across both levels 188.8 ps at SS against 100, `clk_core` insertion
  to the partitions' registers up to 634.7 ps against 600 (`u_port2`,
  `u_port3`, `u_port6`, `u_port7`), and skew inside each placed partition
  82.9 to 86.7 ps against 80. The top's clock wire into each partition pin
  reaches the partition's two first clock buffers at a slower slew, which
  spreads and lengthens its tree. Earlier readings without that wire: r60
  415.9, r62 149.7, r64 154.1, r65 168.6 (split leaves one buffer below
  their old one, undone in r67), r67 154.4 ps. The top's tree shares only
  the root mux with the partitions' branch, so a partition's own spread
  (117 to 122 ps in place before common-path credit) already exceeds the
  limit unless the trees share more of their path.
- The top's long descriptor nets reach the partitions' input pins with up
  to 1.5 ns of transition at SS (`u_port0/desc_data[44]`, r63). The
  partition's views now give every data input a `max_transition` (303 to
  319 ps) and time its checks at the pin's transition, so the top's design
  repair and sign-off see these nets once the top is built on them. r68's
  routed top after its first ECO round has 342 partition pins on 104 nets
  over their limit at SS with those views (Views, "Partition pins on the
  top").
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
- The top's ECO stage shares its routing code with the partition's ECO
  stage, and its leaves pass locks and legalises new cells with a loop that
  the top's post-tree script also has; both are written out twice
  (`duplicates`). The top's ECO refuses a sequential library without the
  clock gates' arc condition but does not check it gate by gate, as the
  own checks now do.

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
- At the top: levels, DRC, LVS, equivalence, IR drop, crossings, SDC,
  exceptions and, since r65, clocks (clock-pin slew at TT 50.2 ps against
  60 in r67) pass in sign-off (r62 to r67); setup is met (+9.3 ps at SS,
  r67) and hold in shift at every corner (r65, r67).
- Setup of the `prog_` compares into the scoreboard (r48 -44.4 ps, r62
  -70.3 ps routed, r63 to r65 -10.1 to -2.9 ps after the ECO): the ECO's
  own repair lost 15 to 42 ps to routing because its upsized cells' nets
  came back longer, and the threshold-swap stage now takes the last of it
  on the routed result with 15 SLVT swaps and no routing (r67, +18.3 ps on
  the compares).
- The top's ECO stage routes clean (r63 to r65): a leaves pass that splits
  the slow clock leaves and routes them, then a func pass and a shift pass
  on the routed top, stepped detailed routing from 4,780 to 0 violations
  in six passes. Its sessions time the registers behind clock gates in
  shift as sign-off does, and its shift hold reading after routing agrees
  with sign-off's to within 1 ps (r65). Output hold in shift and the data
  pins' Liberty slew limit are met at every corner, and func hold at the
  top is met everywhere but on the engine inputs of the `tool:` row. The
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
| `make -f flow/flow.mk top-vt` | threshold swaps on the top's ECO result (flow variant `vt`): the cells of the top's failing setup paths at SS go to their SLVT twins, which keep footprint and pin shapes, so nothing is routed again; each swap is kept only where hold at the top's registers holds at SS, TT and FF, and a shift session fails the stage if shift hold is lost; then the final report and GDS (r67: 15 swaps, about 14 min); `top-vt-selftest` gives the shift session 200 ps of hold uncertainty and expects the stage to stop |
| `make -f flow/flow.mk top-eco2` | a second round of the top's ECO stage on the first round's routed and extracted result (flow variant `eco2`); it stops in its setup repair with SIGSEGV (r66) and is not part of `make signoff` |
| `signoff run signoff/wps_port.toml`, then `signoff/wps_top.toml` | whole sign-off of each level, partition first |
| `make signoff` | from a clean checkout, both levels to GDS, the partition with its ECO stage (its views from the ECO's database), the top with its ECO stage and its threshold swaps (`SIGNOFF_TOP_VARIANT=eco` judges the ECO's result, `base` the routed top), whole sign-off of each level, then every own check; writes `build/signoff/summary.txt` and exits non-zero unless both levels give SIGNOFF PASS and every own check passes (SIGNOFF OPEN is not a pass); `JOBS` sets the top's sign-off `-j`, `SIGNOFF_PORT_JOBS` (3) the partition's, which runs beside the top's build (the top's sign-off waits for it, since its levels check needs the partition's GDS judged first), `SIGNOFF_RECORD=1` adds `--record`; takes hours, outside CI |
| `make views` (default) | hand-off views of both levels under `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) from the final database of the top's threshold swaps or ECO, and the partition's ECO, where one exists, and their read-back (Views chapter); `make views-readback-selftest` feeds the read-back bad SPEFs |
| `make checks` | own checks (scan, reset, snapshot load, context tables, clock trees, targets, flat timing), those on layouts on both final layouts; `make check-selftests` feeds each a bad input |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the ordering models |

Stages are keyed on the content of their inputs, so a stage runs again only
when an input changed. Each level runs on a pinned thread count
(`PORT_THREADS` 8, `TOP_THREADS` 12, 8 and 12 for the ECO stages, and 12 for the threshold swaps).
OpenROAD reads a stage's script as the stage runs, so a script must not be
edited while a run uses it (r57 failed that way). `build/` holds every result and can be
removed.
