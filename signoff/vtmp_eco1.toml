include = ["signoff/vtmp.limits.toml", "signoff/power_sources.toml"]
name = "vtmp_eco1"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/flow/results/asap7/vtmp/eco1/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/vtmp/eco1/6_final.odb"
gds = "build/eco1/flow/results/asap7/vtmp/eco1/6_final.gds"

# Release 1.1 is laid out anew by release 1.0's flow, whose floorplan fixes the outline and pins
[frozen]
start = "build/flow/results/asap7/vtmp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is laid out anew on release 1.0's floorplan, so it keeps release 1.0's ports, pins, pin order and outline, and its new flip-flops get a clock tree and scan chains of their own"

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

# Supply feed points come from scripts/power_sources.tcl (make power-sources),
# which reads the M9 straps of the floorplan; the specification's power grid
# section states the bump array that it assumes.

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.reset"]
modes = ["func"]
reason = "the fabric sees the core's reset through a two-flop synchronizer that resets to 1"

# Crossings between clk and hclk, in both modes
[[crossing]]
scheme = "synchroniser"
from = ["regs.transfer_request_sync.d", "regs.snapshot_request_sync.d", "regs.transfer_acknowledge", "regs.snapshot_acknowledge", "regs.configuration_needed", "regs.time_waiting"]
reason = "request and acknowledge of the configuration and snapshot handshakes, and the core's requests for configuration and for a time load, each a level from a flop into a two-flop synchronizer; the core's request synchronizers and acknowledges keep their state through a core reset, so an acknowledge never falls and rises again on one request"

[[crossing]]
scheme = "qualified"
from = ["regs.control_fabric", "regs.pc_select_fabric", "regs.rtt_budget_fabric", "regs.time_low_fabric", "regs.time_high_fabric", "regs.time_load_owed"]
reason = "configuration words and the time load that the fabric holds from its request until the acknowledge returns, and through a fabric reset until the reload ends; the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.snapshot_now", "regs.snapshot_late_count", "regs.snapshot_order_count", "regs.snapshot_hit_count", "regs.snapshot_withheld_count", "regs.snapshot_configuration_valid", "regs.snapshot_readahead_enable", "regs.snapshot_pc_select", "regs.snapshot_rtt_budget"]
reason = "snapshot registers without reset, loaded once for each snapshot or reload request and held until the request falls, also through a core reset; the fabric takes them on its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "the registers are words at ahb_addr[11:2] and every access is taken as a word, so the byte address and the size are not read, and ahb_trans[1] alone tells a transfer from IDLE or BUSY"

# Read-ahead lead figures of ECO 1
[[goal]]
figure = "bench_readahead_lead_reads_per_cycle"
min = 0.39

[[goal]]
figure = "bench_readahead_lead_fills_wasted"
max = 0

[[goal]]
figure = "bench_readahead_lead_hits"
min = 250
