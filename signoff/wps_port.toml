include = "signoff/wps_port.limits.toml"
design = "designs/wps_port.json"
patience = 2

[files]
synth = "build/flow/wps_port/results/asap7/wps_port/base/1_2_yosys.v"
odb = "build/flow/wps_port/results/asap7/wps_port/base/6_final.odb"
gds = "build/flow/wps_port/results/asap7/wps_port/base/6_final.gds"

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
