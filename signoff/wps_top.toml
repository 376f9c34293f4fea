include = "signoff/wps_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/wps_top/results/asap7/wps_top/base/1_2_yosys.v"
odb = "build/flow/wps_top/results/asap7/wps_top/base/6_final.odb"
gds = "build/flow/wps_top/results/asap7/wps_top/base/6_final.gds"

# test and reset inputs, and the scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_*", "presetn", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/wps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wps_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "wps_port"
lef = "build/flow/wps_port/views/wps_port.lef"
gds = "build/flow/wps_port/results/asap7/wps_port/base/6_final.gds"
lib = { slow = "build/flow/wps_port/views/wps_port_slow.lib", fast = "build/flow/wps_port/views/wps_port_fast.lib", typical = "build/flow/wps_port/views/wps_port_typical.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop of the top for a scan flop after synthesis and stitches its four chains by placement; the RTL ties the top's own scan_out bits low"

[[coverage.exclude]]
module = "wps_port_seq"
text = ["default: begin"]
reason = "the state register takes only the twelve named states of its 4-bit type and resets to S_IDLE, so no input leads to an unused code"

[[coverage.exclude]]
module = "wps_port_up"
text = ["default: begin"]
reason = "the state register takes only the five named states of its 3-bit type and resets to P_HEAD, so no input leads to an unused code"

[[coverage.exclude]]
module = "wps_scoreboard"
text = ["row_full_limit[p] <= upper_narrower ? limit_upper_width : limit_width;"]
reason = "the arm for an upper row wider than the row is unreachable: a row depends only on the row dealt before it when the geometry, and so the width, is the same, and a row with no upper dependency carries upper width 0"
