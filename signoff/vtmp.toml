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

# Scan is stitched after global placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops"
