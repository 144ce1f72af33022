include = "signoff/vtmp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/vtmp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vtmp/base/6_final.odb"
gds = "build/flow/results/asap7/vtmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtmp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan ports: the specification times them against the core clock in both modes.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
