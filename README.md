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

![wps_top after placement, density map (run r13)](runs/img/r13_wps_top.png)

The specification, the interface specification (ports, registers, messages,
resets and ordering rules), the constraints, the verification plan and the
design review are in `doc/` (reStructuredText).

## Status

Not signed off. The RTL is complete at full size and not frozen. Both levels
are placed on their designed floorplans and meet setup at the slow corner
after placement. The clock trees, routing, GDS and whole sign-off runs are
the next step and have not been run on this commit's design.

Figures below come from the runs in `runs/` (each has a record there) at
the commit given; a commit marked + had uncommitted changes on top.

| target | limit or goal | measured | run, commit |
| --- | --- | --- | --- |
| cells per `wps_port` (synthesis) | estimate 20,000; limit 40,000 | 20,667 at `QUEUE_DEPTH` 4 | r09, d40fc92+ |
| cells at `wps_top` (synthesis, partitions excluded) | estimate 15,000; limit 30,000 | 22,863 | r03, 6871b25+ |
| placed standard cells, `wps_port` / `wps_top` | | 20,403 / 26,456 | r09, r13 |
| utilization at the floorplan, `wps_port` | 54% | 54.0% | r09 |
| utilization at the floorplan, `wps_top` | 64% (top's shape) | 63.7% | r13, de79086+ |
| setup WNS at SS after placement, `wps_port` | no worse than -56 ps | +68.9 ps, TNS 0 | r09, d40fc92+ |
| setup WNS at SS after placement, `wps_top` | no worse than -56 ps | +162.4 ps, TNS 0 | r13, de79086+ |
| bench, 12 runs at the top, `wps_port` in place | all pass, under 40 s | all pass, 13 s of simulation | de130c2 |
| progress-to-grant latency (`bench_grant_latency_ps`) | at most 12,222 ps | 8,897 ps | de130c2 |
| snapshot load (`bench_max_snapshot_cycles`) | at most 180 cycles | 197 (184 in the workload run), measured at the pins | de130c2 |
| mutants, `wps_port` | 26 of 30 and 14 of 20 | pass | d40fc92+ |
| mutants, `wps_top` | 26 of 30 and 14 of 20 | pass, 4 survivors (port buffer bypass, port busy, FIFO-RAM clock, scoreboard count bit) | c851c76, CI |

The specification's cell limits are twice its estimates (20,000 per port,
15,000 at the top). The design is measured against the estimates, and the
difference is listed as an open item rather than used as margin.

## Open

- Snapshot load: the bench measures 197 cycles from the pins, which include
  the upstream and downstream FIFO crossings (about 17 cycles) that the
  interface specification's 180-cycle bound leaves out. Listed in
  `signoff/pending`.
- Mutants at the top pass their bars, with four survivors that still need better tests (listed by the mutants check).
- Clock trees, routing, GDS, the partition's routed views, the whole
  sign-off runs in both modes, flat timing, the scan shift and four-state
  simulations, coverage, and the RTL freeze.
- The VVC context init values were entered from the standard's tables and
  have only spot checks against it (Context tables, "To be checked against the standard").

## Closed

- Specification, interface specification and design review rows R1 to R15,
  each with the bench run or model that covers it.
- Ordering models of the messages and of the grant pipeline (`make model`,
  rumur), including unequal tile widths and an engine reset.
- Full RTL at size, 33 SRAMs, with the partition tested where it stands.
- Both levels placed on the designed floorplan within the timing target.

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
| `make test` | CI: function checks of both levels (bench and mutants), the partition's flow through placement with its checks, the floorplan check's self-test, and early sign-off of both levels; `.ci/run` calls it |
| `make function-wps_top`, `make function-wps_port` | `signoff run --only lock,design,bench,mutants` |
| `make -f flow/flow.mk port-place`, `top-place` | a level through placement; later stages are `-cts`, `-route`, `-final` |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make model` | the ordering models |

Stages are keyed on the content of their inputs, so a stage runs again only
when an input changed. `build/` holds every result and can be removed.
