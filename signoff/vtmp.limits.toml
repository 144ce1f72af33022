# Portree-VTMP targets from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop. The specification takes 2.5 mW for each 256x128
# and 1.0 mW for each 128x64. The kit's Liberty already gives every macro
# about 2.7 mW of clock-pin power at 1 GHz, and macro_mw would be added to
# that, so none is added. A macro whose clock runs every cycle then counts
# more than its specified power.

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Port budgets by edge
[[timing.port]]
name = ["emu_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Bench figures
[[goal]]
figure = "bench_host_tx_flit_pct"
min = 100

[[goal]]
figure = "bench_host_rx_flit_pct"
min = 100

[[goal]]
figure = "bench_max_forward_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 6

# Outline, fixed at RTL freeze: 255.947 x 170.640 um at 52% utilisation
[[goal]]
figure = "die_area_um2"
min = 43674
max = 43675
