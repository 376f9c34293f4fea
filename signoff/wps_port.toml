include = "signoff/wps_port.limits.toml"
design = "designs/wps_port.json"
patience = 2

[files]
synth = "build/flow/wps_port/results/asap7/wps_port/base/1_2_yosys.v"
odb = "build/flow/wps_port/results/asap7/wps_port/base/6_final.odb"
gds = "build/flow/wps_port/results/asap7/wps_port/base/6_final.gds"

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
