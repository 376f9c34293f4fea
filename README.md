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

![wps_top routed, density map (run r46)](runs/img/r46_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the own checks, the
verification plan and the design review are in `doc/` (reStructuredText).

## Status

Not signed off. Both levels are routed to GDS and have had a whole sign-off
run in both modes at both corners; both fail, on the items listed under
"Open". The RTL is frozen at `fb59cce` (specification, "RTL freeze").

Figures come from the runs in `runs/` (each has a record there); the
commit is the one whose files the run used, + marking uncommitted changes
on top. The partition's layout is that of `7b1b248`; the top's layout was
built with the constraints of `c4a7092`, and the committed constraints
(`4e3da52`) differ from them only in the resets' input delays.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,665 | r25, 4f7269b |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 20,863 logic cells (22,894 in all) | r47, 4e3da52 |
| placed cells, both levels | about 175,000 | 171,703 (8 x 18,855 partition logic cells and the top's) | r47 |
| utilization at the floorplan, `wps_port` / `wps_top` | 54% / 64% | 54.0% / 63.7% | r09, r13 |
| setup WNS at SS, routed, `wps_port` | 0 | +14.2 ps | r25, 4f7269b |
| hold WNS, routed, `wps_port` | 0 | -1.7 ps func FF; -56.9 ps shift SS | r25 |
| setup WNS at SS, routed, `wps_top` | 0 | -57.2 ps (23 endpoints) | r47 |
| hold WNS, routed, `wps_top` | 0 | -150.9 ps func SS (engine inputs, see Open); -591.6 ps shift SS | r47 |
| flat timing of both levels | no negative slack | setup -57.2 ps SS; hold -86.4 ps func SS, -70.7 ps FF; -591.6 ps shift | r47 |
| hold buffers, `wps_port` / `wps_top` | under 8% / under 10% | 8.28% / 10.78% | r47 |
| SLVT share, `wps_port` / `wps_top` | at most 25% | 3.79% / 8.42% | r47 |
| `clk_eng` insertion and skew in a partition | 350 ps, 80 ps | 222.1 ps, 55.8 ps at SS | r47 |
| `clk_core` skew in a partition, with OCV | 80 ps | 103.7 ps alone; 140.7 ps in place | r47 |
| `clk_core` to the partitions' registers, and skew across levels | 600 ps, 100 ps | 654.4 ps, 399.8 ps at SS | r47 |
| Gray-bus spread and delay | 200 ps, 1,111 ps | 200.9 ps (`u_fifo_up.u_read_sync`), 216.1 ps | r47 |
| DRC, LVS, routing, IR drop | clean, 3% | pass at both levels; IR 0.55% port, 0.80% top | r25, r47 |
| scan shift, every chain | all pass | partition 4 chains, 4,570 flops; top 36 chains, 41,052 flops | r47 |
| four-state reset simulation | no unknown control output | 163 outputs known | 6ea81d3, CI |
| coverage | 90% lines and branches | 100% and 100% at both levels | r25, r47 |
| mutants, `wps_port` / `wps_top` | 26 of 30 and 14 of 20 | 27/30, 18/20 / 26/30, 20/20 | r25, r47 |
| progress-to-grant latency | at most 12,222 ps | 8,897 ps | r47 |
| snapshot load | at most 180 cycles | 197 (184 in the workload run), measured at the pins | r47 |

The specification's cell limits are twice its estimates (20,000 per port,
15,000 at the top). The design is measured against the estimates, and the
difference is listed as an open item rather than used as margin.

## Open

Each sign-off miss stands in `signoff/pending` with its figure. By class:

- Setup: the top misses by 57.2 ps on 23 endpoints (line-store commit
  counts into the fabric's eligibility compare).
- Hold: the partition by 1.7 ps in the functional mode and by 56.9 ps in
  the shift mode (crossings that share `scan_clk` in shift); the top in the
  shift mode by 591.6 ps (the pclk and `clk_core` trees) with 480 output
  hold misses; flat timing finds -70.7 ps at FF on paths from the
  partitions' request registers into the top, which the Liberty views hide.
- Engine inputs at the top (1,048 endpoints, -150.9 ps): sign-off times
  them from the clock port, because its mean clock arrival leaves the
  hardened partitions out while their registers are the ones the budget
  counts from. This row starts with `tool:`, and the project's flat timing
  (`make check-flat`) stands in; it finds these paths met (+4.1 ps worst).
- Electrical: 393 pins over the Liberty slew limit at SS at the top; clock
  slew 136 ps on one leaf (limit 60) and port skew on it.
- DRC, LVS and IR: none open.
- Own targets: hold buffers at both levels, `clk_core` insertion and skew,
  one Gray bus's spread.
- The top's level check waits for the partition's run to pass.
- Snapshot load: 197 cycles at the pins against the interface
  specification's 180-cycle bound, which leaves out about 17 cycles of FIFO
  crossings.
- Mutant survivors: five at the partition and four at the top survive the
  current bench, above both bars. The verification plan argues each one;
  two of the partition's could be caught only by a bench of the partition
  alone.
- The VVC and HEVC range-extension init values have only spot checks
  against the standard (Context tables).

## Closed

- Specification, interface specification and design review rows R1 to R15,
  each with the bench run or model that covers it.
- Ordering models of the messages and of the grant pipeline (`make model`,
  rumur), including unequal tile widths and an engine reset.
- Full RTL at size, 33 SRAMs, frozen; coverage 100% at both levels.
- Both levels placed, clock trees built, routed with no violation, GDS
  written, partition views written one corner a session; whole sign-off
  runs of both levels (r25, r47); flat timing, scan shift, four-state reset
  and target scripts run on the final layouts.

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
| `make test` | CI: function checks of both levels (bench, coverage, mutants), the four-state reset simulation, the partition's flow through placement with its checks and scan shift, the self-tests of the own checks, and early sign-off of both levels; `.ci/run` calls it |
| `make function-wps_top`, `make function-wps_port` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make -f flow/flow.mk port-final`, `top-final` | a level to GDS; earlier stages are `-place`, `-cts`, `-grt`, `-route` |
| `make -f flow/flow.mk port-abstract` | the partition's LEF and Liberty, one corner a session |
| `signoff run signoff/wps_port.toml`, then `signoff/wps_top.toml` | whole sign-off of each level, partition first |
| `make checks` | own checks on both final layouts (scan, reset, clock trees, targets, flat timing); `make check-selftests` feeds each a bad input |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the ordering models |

Stages are keyed on the content of their inputs, so a stage runs again only
when an input changed. Each level runs on a pinned thread count
(`PORT_THREADS`, `TOP_THREADS`, 8). `build/` holds every result and can be
removed.
