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
# VDD and VSS bumps offset by 25 um. Each bump's pad, taken as 16 um across, lands
# on the M9 strap of its net nearest to it, so the block is fed along 16 um of that
# strap at five points 4 um apart, and not along every strap.
[power]
sources.VDD = [
  ["M9", 18.36, 26.0], ["M9", 18.36, 30.0], ["M9", 18.36, 34.0], ["M9", 18.36, 38.0], ["M9", 18.36, 42.0],
  ["M9", 83.16, 26.0], ["M9", 83.16, 30.0], ["M9", 83.16, 34.0], ["M9", 83.16, 38.0], ["M9", 83.16, 42.0],
  ["M9", 126.36, 26.0], ["M9", 126.36, 30.0], ["M9", 126.36, 34.0], ["M9", 126.36, 38.0], ["M9", 126.36, 42.0],
  ["M9", 169.56, 26.0], ["M9", 169.56, 30.0], ["M9", 169.56, 34.0], ["M9", 169.56, 38.0], ["M9", 169.56, 42.0],
  ["M9", 234.36, 26.0], ["M9", 234.36, 30.0], ["M9", 234.36, 34.0], ["M9", 234.36, 38.0], ["M9", 234.36, 42.0],
  ["M9", 18.36, 76.0], ["M9", 18.36, 80.0], ["M9", 18.36, 84.0], ["M9", 18.36, 88.0], ["M9", 18.36, 92.0],
  ["M9", 83.16, 76.0], ["M9", 83.16, 80.0], ["M9", 83.16, 84.0], ["M9", 83.16, 88.0], ["M9", 83.16, 92.0],
  ["M9", 126.36, 76.0], ["M9", 126.36, 80.0], ["M9", 126.36, 84.0], ["M9", 126.36, 88.0], ["M9", 126.36, 92.0],
  ["M9", 169.56, 76.0], ["M9", 169.56, 80.0], ["M9", 169.56, 84.0], ["M9", 169.56, 88.0], ["M9", 169.56, 92.0],
  ["M9", 234.36, 76.0], ["M9", 234.36, 80.0], ["M9", 234.36, 84.0], ["M9", 234.36, 88.0], ["M9", 234.36, 92.0],
  ["M9", 18.36, 126.0], ["M9", 18.36, 130.0], ["M9", 18.36, 134.0], ["M9", 18.36, 138.0], ["M9", 18.36, 142.0],
  ["M9", 83.16, 126.0], ["M9", 83.16, 130.0], ["M9", 83.16, 134.0], ["M9", 83.16, 138.0], ["M9", 83.16, 142.0],
  ["M9", 126.36, 126.0], ["M9", 126.36, 130.0], ["M9", 126.36, 134.0], ["M9", 126.36, 138.0], ["M9", 126.36, 142.0],
  ["M9", 169.56, 126.0], ["M9", 169.56, 130.0], ["M9", 169.56, 134.0], ["M9", 169.56, 138.0], ["M9", 169.56, 142.0],
  ["M9", 234.36, 126.0], ["M9", 234.36, 130.0], ["M9", 234.36, 134.0], ["M9", 234.36, 138.0], ["M9", 234.36, 142.0],
]
sources.VSS = [
  ["M9", 50.76, 26.0], ["M9", 50.76, 30.0], ["M9", 50.76, 34.0], ["M9", 50.76, 38.0], ["M9", 50.76, 42.0],
  ["M9", 93.96, 26.0], ["M9", 93.96, 30.0], ["M9", 93.96, 34.0], ["M9", 93.96, 38.0], ["M9", 93.96, 42.0],
  ["M9", 158.76, 26.0], ["M9", 158.76, 30.0], ["M9", 158.76, 34.0], ["M9", 158.76, 38.0], ["M9", 158.76, 42.0],
  ["M9", 201.96, 26.0], ["M9", 201.96, 30.0], ["M9", 201.96, 34.0], ["M9", 201.96, 38.0], ["M9", 201.96, 42.0],
  ["M9", 245.16, 26.0], ["M9", 245.16, 30.0], ["M9", 245.16, 34.0], ["M9", 245.16, 38.0], ["M9", 245.16, 42.0],
  ["M9", 50.76, 76.0], ["M9", 50.76, 80.0], ["M9", 50.76, 84.0], ["M9", 50.76, 88.0], ["M9", 50.76, 92.0],
  ["M9", 93.96, 76.0], ["M9", 93.96, 80.0], ["M9", 93.96, 84.0], ["M9", 93.96, 88.0], ["M9", 93.96, 92.0],
  ["M9", 158.76, 76.0], ["M9", 158.76, 80.0], ["M9", 158.76, 84.0], ["M9", 158.76, 88.0], ["M9", 158.76, 92.0],
  ["M9", 201.96, 76.0], ["M9", 201.96, 80.0], ["M9", 201.96, 84.0], ["M9", 201.96, 88.0], ["M9", 201.96, 92.0],
  ["M9", 245.16, 76.0], ["M9", 245.16, 80.0], ["M9", 245.16, 84.0], ["M9", 245.16, 88.0], ["M9", 245.16, 92.0],
  ["M9", 50.76, 126.0], ["M9", 50.76, 130.0], ["M9", 50.76, 134.0], ["M9", 50.76, 138.0], ["M9", 50.76, 142.0],
  ["M9", 93.96, 126.0], ["M9", 93.96, 130.0], ["M9", 93.96, 134.0], ["M9", 93.96, 138.0], ["M9", 93.96, 142.0],
  ["M9", 158.76, 126.0], ["M9", 158.76, 130.0], ["M9", 158.76, 134.0], ["M9", 158.76, 138.0], ["M9", 158.76, 142.0],
  ["M9", 201.96, 126.0], ["M9", 201.96, 130.0], ["M9", 201.96, 134.0], ["M9", 201.96, 138.0], ["M9", 201.96, 142.0],
  ["M9", 245.16, 126.0], ["M9", 245.16, 130.0], ["M9", 245.16, 134.0], ["M9", 245.16, 138.0], ["M9", 245.16, 142.0],
]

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
reason = "request and acknowledge of the configuration and snapshot handshakes, and the core's requests for configuration and for a time load, each a level from a flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.control_fabric", "regs.pc_select_fabric", "regs.rtt_budget_fabric", "regs.time_low_fabric", "regs.time_high_fabric", "regs.time_load_owed"]
reason = "configuration words and the time load that the fabric holds from its request until the acknowledge returns; the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["config_readahead_enable", "config_pc_select", "config_rtt_budget", "regs.configuration_valid", "regs.snapshot_now", "regs.snapshot_late_count", "regs.snapshot_order_count", "regs.snapshot_hit_count", "regs.snapshot_withheld_count"]
reason = "core values that hold still while a snapshot or reload handshake runs; the fabric takes them on its synchronized acknowledge"

# Crossings in shift mode
[[crossing]]
scheme = "static"
from = ["rst_n", "hrst_n", "emu_req_*", "emu_rsp_credit", "emu_adv_*", "host_tx_credit", "host_rx_*", "ahb_sel", "ahb_write", "ahb_ready", "ahb_addr", "ahb_trans", "ahb_wdata", "core_reset_sync.reset"]
modes = ["shift"]
reason = "the tester holds both resets and every functional input steady while it shifts, so the core's synchronized reset stays still too"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "the registers are words at ahb_addr[11:2] and every access is taken as a word, so the byte address and the size are not read, and ahb_trans[1] alone tells a transfer from IDLE or BUSY"
