# Portree-VTMP scan shift mode (ps, fF)

# The tester drives clk and hclk from one 100 MHz source, so both clocks are
# in phase and every path between them is timed as a synchronous path.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shifting: scan_en high holds every scan flop on its scan input and opens every
# clock gate. The flow's own shift repair lifts this case, because OpenSTA passes
# no rising edge through a clock gate whose SE is held at 1.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {clk hclk}]
set data_inputs [get_ports {rst_n hrst_n emu_req_valid emu_req_hdr* emu_req_data* emu_rsp_credit emu_adv_valid emu_adv_delta* host_tx_credit host_rx_valid host_rx_flit* ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 8 [all_outputs]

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

# North edge: scan enable and chains, a fifth of the shift period each way
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports. The tester holds the functional inputs steady while it
# shifts and reads no functional output, so these ports are bounded to half
# the shift period rather than timed to a clock.
set functional_inputs [get_ports {emu_req_valid emu_req_hdr* emu_req_data* emu_rsp_credit emu_adv_valid emu_adv_delta* host_tx_credit host_rx_valid host_rx_flit* ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata*}]
set functional_outputs [get_ports {emu_req_credit emu_rsp_valid emu_rsp_data* emu_rsp_tag* emu_rsp_last emu_adv_credit host_tx_valid host_tx_flit* host_rx_credit ahb_readyout ahb_resp ahb_rdata*}]

# Launch and capture them at zero on clk, so that the timer counts their
# paths as constrained; the bounds below replace the setup checks.
# AHB ports go with hclk, whose registers drive and take them.
set_input_delay 0 -clock clk [get_ports {emu_req_valid emu_req_hdr* emu_req_data* emu_rsp_credit emu_adv_valid emu_adv_delta* host_tx_credit host_rx_valid host_rx_flit*}]
set_output_delay 0 -clock clk [get_ports {emu_req_credit emu_rsp_valid emu_rsp_data* emu_rsp_tag* emu_rsp_last emu_adv_credit host_tx_valid host_tx_flit* host_rx_credit}]
set_input_delay 0 -clock hclk [get_ports {ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata*}]
set_output_delay 0 -clock hclk [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# Bound the paths from functional inputs to half the shift period.
set_max_delay 5000 -ignore_clock_latency -from $functional_inputs
# No hold check from functional inputs, which do not change during shift.
set_false_path -hold -from $functional_inputs
# Bound the paths to functional outputs to half the shift period.
set_max_delay 5000 -ignore_clock_latency -to $functional_outputs
# No hold check to functional outputs, which the tester does not read during shift.
set_false_path -hold -to $functional_outputs

# Scan flop data inputs. With scan_en high, each scan flop's mux takes SI, so a
# path that ends on D captures nothing while shifting, and its hold check is
# dropped here. Its setup stays, as the bound of the paths between hclk and clk.
# make scan-mux proves from the libraries' next-state functions that every scan
# flop ignores D while SE is 1.
set scan_flop_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == D"]
set_false_path -hold -to $scan_flop_data

# Resets. rst_n and hrst_n are asynchronous at the pins and each feeds only
# the first flop of two-flop synchronizers (vtmp_reset_sync).

# Bound the reset pins to 1 ns, as in functional mode, so that one placement
# serves both modes.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# Launch the reset pins from clk at zero, so that the timer counts their
# paths as constrained; the bound above replaces the setup check.
set_input_delay 0 -clock clk [get_ports {rst_n hrst_n}]
# No hold check from the reset pins, because their edges have no clock.
set_false_path -hold -from [get_ports {rst_n hrst_n}]
