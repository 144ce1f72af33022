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

# Supply feed from the chip's bump array, 50 um apart in both directions with the
# VDD and VSS bumps offset by 25 um. Each bump joins the M9 strap of its net
# nearest to it, so the block is fed at these points and not along every strap.
[power]
sources.VDD = [
  ["M9", 18.36, 34.0], ["M9", 83.16, 34.0], ["M9", 126.36, 34.0], ["M9", 169.56, 34.0], ["M9", 234.36, 34.0],
  ["M9", 18.36, 84.0], ["M9", 83.16, 84.0], ["M9", 126.36, 84.0], ["M9", 169.56, 84.0], ["M9", 234.36, 84.0],
  ["M9", 18.36, 134.0], ["M9", 83.16, 134.0], ["M9", 126.36, 134.0], ["M9", 169.56, 134.0], ["M9", 234.36, 134.0],
]
sources.VSS = [
  ["M9", 50.76, 34.0], ["M9", 93.96, 34.0], ["M9", 158.76, 34.0], ["M9", 201.96, 34.0], ["M9", 245.16, 34.0],
  ["M9", 50.76, 84.0], ["M9", 93.96, 84.0], ["M9", 158.76, 84.0], ["M9", 201.96, 84.0], ["M9", 245.16, 84.0],
  ["M9", 50.76, 134.0], ["M9", 93.96, 134.0], ["M9", 158.76, 134.0], ["M9", 201.96, 134.0], ["M9", 245.16, 134.0],
]
