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
