include = "signoff/pickaxe_mdm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pickaxe_mdm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pickaxe_mdm/base/6_final.odb"
gds = "build/flow/results/asap7/pickaxe_mdm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "pickaxe_mdm_test_mode_tb"
files = ["tests/test_mode_tb.sv"]
plusargs = ["+test=shift", "+test=capture_dev", "+test=capture_bs", "+test=macro_hold", "+test=return"]
