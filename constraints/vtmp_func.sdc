# Portree-VTMP functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, asynchronous to the core clock
create_clock -name hclk -period 4000 -waveform {0 2000} [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, because shift is a mode of its own with its own clocks;
# the clock gates' SE pins and the scan flops' select then stay functional.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {clk hclk}]
set data_inputs [get_ports {rst_n hrst_n emu_req_valid emu_req_hdr* emu_req_data* emu_rsp_credit emu_adv_valid emu_adv_delta* host_tx_credit host_rx_valid host_rx_flit* ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [get_ports {emu_req_credit emu_rsp_valid emu_rsp_data* emu_rsp_tag* emu_rsp_last emu_adv_credit}]
set_load 8 [get_ports {host_tx_valid host_tx_flit* host_rx_credit ahb_readyout ahb_resp ahb_rdata* scan_out*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Port budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West edge: emulator channels
set west_inputs [get_ports {emu_req_valid emu_req_hdr* emu_req_data* emu_rsp_credit emu_adv_valid emu_adv_delta*}]
set west_outputs [get_ports {emu_req_credit emu_rsp_valid emu_rsp_data* emu_rsp_tag* emu_rsp_last emu_adv_credit}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East edge: host links
set east_inputs [get_ports {host_tx_credit host_rx_valid host_rx_flit*}]
set east_outputs [get_ports {host_tx_valid host_tx_flit* host_rx_credit}]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North edge: AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata*}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# North edge: scan chains. The tester leaves them alone in this mode, but
# they are timed on the core clock so that no endpoint goes unchecked.
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Clock-domain crossings. Every signal that crosses goes into a two-flop
# synchronizer, or is data that the request and acknowledge handshake holds
# stable until the far side has taken it.

# Bound core-to-fabric paths to one core period, so that they settle well
# within a fabric cycle whatever the phase of the two clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check on core-to-fabric paths, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bound fabric-to-core paths to one core period, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check on fabric-to-core paths, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets. rst_n and hrst_n are asynchronous at the pins and each feeds only
# the first flop of two-flop synchronizers (vtmp_reset_sync).

# Bound the reset pins to one core period, so that an edge reaches the
# synchronizers within a cycle of the faster clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# Launch the reset pins from clk at zero, so that the timer counts their
# paths as constrained; the bound above replaces the setup check.
set_input_delay 0 -clock clk [get_ports {rst_n hrst_n}]
# No hold check from the reset pins, because their edges have no clock.
set_false_path -hold -from [get_ports {rst_n hrst_n}]
