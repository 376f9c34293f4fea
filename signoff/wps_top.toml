include = "signoff/wps_top.limits.toml"
design = "design.json"
patience = 4

# the flow variant judged: base, eco for the ECO on the routed database,
# or vt for the threshold swaps on the ECO's result
[vars]
variant = "base"
# the partition's variant whose GDS the top's layout holds
port_variant = "base"

[files]
synth = "build/flow/wps_top/results/asap7/wps_top/base/1_2_yosys.v"
odb = "build/flow/wps_top/results/asap7/wps_top/$variant/6_final.odb"
gds = "build/flow/wps_top/results/asap7/wps_top/$variant/6_final.gds"

# test inputs and the scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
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
gds = "build/flow/wps_port/results/asap7/wps_port/$port_variant/6_final.gds"
lib = { slow = "build/flow/wps_port/views/wps_port_slow.lib", fast = "build/flow/wps_port/views/wps_port_fast.lib", typical = "build/flow/wps_port/views/wps_port_typical.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop of the top for a scan flop after synthesis and stitches its four chains by placement; the RTL ties the top's own scan_out bits low"

# inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["parser_data[0]", "parser_data[1]", "parser_data[2]"]
reason = "descriptor bits 2:0 carry no field in either descriptor type and are ignored (interface specification, Parser descriptors)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than nine bits, so APB write data above bit 8 is ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1"]
reason = "the core reset is asynchronous to clk_core and enters the top's two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_pclk.stage1"]
reason = "the APB reset is asynchronous to pclk and enters the top's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the register handshake between pclk and clk_core, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_data", "u_regs.held_write"]
reason = "APB address, data and direction held on pclk from the request until the acknowledge, and taken on clk_core only when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.read_error"]
reason = "read data and error held on clk_core before the acknowledge is raised, and taken on pclk only when the synchronised acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["rst_eng_n"]
to = ["u_port*.rst_eng_n"]
reason = "each engine reset goes straight to its partition, whose own two-flop reset synchroniser the partition's run checks as a reset crossing"

[[crossing]]
scheme = "other"
from = ["u_dispatch.port_enable"]
to = ["u_port*.cfg_enable"]
reason = "the port enable (the ENABLE mask as the dispatcher takes it at barrier rows) is a level on clk_core that each partition carries to its engine clock through its own two-flop synchroniser, which the partition's run checks"

[[crossing]]
scheme = "static"
from = ["u_port*.req_read_words[0]", "u_port*.req_read_words[1]", "u_port*.req_read_words[2]"]
to = ["u_fabric.line_burst_active", "u_fabric.line_burst_remaining", "u_fabric.snapshot_burst_active", "u_fabric.snapshot_burst_remaining"]
reason = "the three low bits of a partition's read burst length are constant 0 (every burst is a multiple of 8 words, the partition's own constant_output entry), so its view gives them no timing arc and they read as asynchronous here; bits 3 to 7 are timed on clk_core"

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
