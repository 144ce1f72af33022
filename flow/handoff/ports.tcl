# A few ports of each interface, and their timing as tables

set compared {
  emu_req clk {emu_req_valid emu_req_hdr[0] emu_req_data[255]} {emu_req_credit}
  emu_rsp clk {emu_rsp_credit} {emu_rsp_valid emu_rsp_last emu_rsp_data[0]}
  emu_adv clk {emu_adv_valid emu_adv_delta[15]} {emu_adv_credit}
  host_tx clk {host_tx_credit} {host_tx_valid host_tx_flit[0] host_tx_flit[255]}
  host_rx clk {host_rx_valid host_rx_flit[0] host_rx_flit[255]} {host_rx_credit}
  ahb hclk {ahb_sel ahb_addr[11] ahb_wdata[0]} {ahb_readyout ahb_rdata[31]}
  scan clk {scan_en scan_in[0]} {scan_out[0]}
}

# Worst slack of the paths from or to a port, empty where none is timed
proc port_slack {direction side port} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup and hold slack of every compared port under the constraints as read
proc write_port_slacks {path} {
  set table [open $path w]
  foreach {interface clock inputs outputs} $::compared {
    foreach port $inputs {
      puts $table [join [list $interface $port setup [port_slack from max $port]] \t]
      puts $table [join [list $interface $port hold [port_slack from min $port]] \t]
    }
    foreach port $outputs {
      puts $table [join [list $interface $port setup [port_slack to max $port]] \t]
      puts $table [join [list $interface $port hold [port_slack to min $port]] \t]
    }
  }
  close $table
}

# Setup and hold time of each compared input at the pin, and the latest and
# earliest change of each compared output after the clock edge. The ports are
# timed from or to the clock pin with nothing outside, and without uncertainty,
# which is the chip's to set.
proc write_port_timing {path} {
  set_clock_uncertainty 0 [all_clocks]
  foreach {interface clock inputs outputs} $::compared {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
  }
  set table [open $path w]
  foreach {interface clock inputs outputs} $::compared {
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
      set setup [port_slack from max $port]
      set hold [port_slack from min $port]
      puts $table [join [list $interface $port setup [expr {$setup eq "" ? "" : $period - $setup}]] \t]
      puts $table [join [list $interface $port hold [expr {$hold eq "" ? "" : -$hold}]] \t]
    }
    foreach port $outputs {
      set late [port_slack to max $port]
      set early [port_slack to min $port]
      puts $table [join [list $interface $port clock_to_output_max [expr {$late eq "" ? "" : $period - $late}]] \t]
      puts $table [join [list $interface $port clock_to_output_min $early] \t]
    }
  }
  close $table
}
