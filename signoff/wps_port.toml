include = "signoff/wps_port.limits.toml"
design = "designs/wps_port.json"
patience = 2

# the flow variant judged: base, or eco for the ECO on the routed database
[vars]
variant = "base"

[files]
synth = "build/flow/wps_port/results/asap7/wps_port/base/1_2_yosys.v"
odb = "build/flow/wps_port/results/asap7/wps_port/$variant/6_final.odb"
gds = "build/flow/wps_port/results/asap7/wps_port/$variant/6_final.gds"

# partition budgets, derived in the constraints chapter
[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["prog_*"]
modes = ["func"]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wps_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wps_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# only in the bench, which tests the partition where it stands in wps_top
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the partition alone, for what only its own pins show: the request register
# through a core reset with req_ready low, the writes after an abort, the
# crossing latencies from rsp_ and to req_, and the request stream after
# store stalls while upstream words trickle in
[[extra_bench]]
top = "wps_port_tb"
files = ["tb/wps_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic", "+test=reset_core", "+test=abort", "+test=latency", "+test=stream", "+test=traffic +seed=2", "+test=abort +seed=2"]

[[coverage.exclude]]
module = "wps_port_seq"
text = ["default: begin"]
reason = "the state register takes only the twelve named states of its 4-bit type and resets to S_IDLE, so no input leads to an unused code"

[[coverage.exclude]]
module = "wps_port_up"
text = ["default: begin"]
reason = "the state register takes only the five named states of its 3-bit type and resets to P_HEAD, so no input leads to an unused code"

# outputs that the design holds constant
[[allow]]
what = "constant_output"
names = ["req_read_words[0]", "req_read_words[1]", "req_read_words[2]"]
reason = "a read burst is 24 words (a column), 32 (an HEVC snapshot) or 160 (a VVC snapshot), all multiples of 8, so the three low bits of the burst length are always 0; the pins carry the whole count, as the interface specification gives it, and the fabric's burst counter takes all eight bits"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flop after synthesis and stitches the four chains by placement; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_eng_n"]
to = ["u_eng.u_reset_sync.stage1"]
reason = "the engine reset is asynchronous to clk_eng and enters the partition's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable"]
to = ["u_eng.u_enable_sync.stage1"]
reason = "the port enable is a configuration level written on clk_core and held while the engine side runs; one two-flop synchroniser carries it to clk_eng"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_down.write_gray", "u_fifo_down.read_gray", "u_fifo_up.write_gray", "u_fifo_up.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step, each bit through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_eng.progress_gray", "u_seq.grant_gray", "u_seq.step[9]"]
reason = "Gray-coded progress and grant counts, each bit through its own two-flop synchroniser; synthesis shares the top bit of each Gray count with its binary count, whose top bit is the same, and names the shared register after either of the two (the grant count's after u_seq.step[9])"

[[crossing]]
scheme = "synchroniser"
from = ["u_eng.live", "u_link.ack", "u_link.closed"]
reason = "engine-reset handshake levels (live, acknowledge, closed), each held until the other side answers, each through a two-flop synchroniser"
