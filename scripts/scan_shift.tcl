# Scan shift simulation of a vtmp netlist in Verilator with cells from the kit's Liberty
#   tclsh scripts/scan_shift.tcl -netlist NETLIST.v | -database DATABASE.odb -chains scan_chains.tsv -work DIR

set project [file dirname [file dirname [file normalize [info script]]]]
array set option [list -netlist "" -database "" -chains "" -work build/scan_shift]
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "scan_shift: unknown option $name"
    exit 2
  }
  set option($name) $value
}
file mkdir $option(-work)

# Netlist of a database
if {$option(-database) ne ""} {
  if {![file readable $option(-database)]} {
    puts "SCAN SHIFT FAIL: -database '$option(-database)' cannot be read"
    exit 1
  }
  set option(-netlist) $option(-work)/database.v
  set script {
    read_db DATABASE

    # Fill, decap and tap cells carry no logic and have no model
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical NETLIST
  }
  set file [open $option(-work)/write_netlist.tcl w]
  puts $file [string map [list DATABASE $option(-database) NETLIST $option(-netlist)] $script]
  close $file
  if {[catch {exec openroad -no_init -threads 4 -exit $option(-work)/write_netlist.tcl > $option(-work)/write_netlist.log 2>@1}]} {
    puts "SCAN SHIFT FAIL: no netlist from $option(-database), see $option(-work)/write_netlist.log"
    exit 1
  }
}
foreach name {-netlist -chains} {
  if {![file readable $option($name)]} {
    puts "SCAN SHIFT FAIL: $name '$option($name)' cannot be read"
    exit 1
  }
}

# Chain lengths from the stitch's table
set file [open $option(-chains)]
set header [split [gets $file] \t]
set lengths [dict create]
while {[gets $file line] >= 0} {
  foreach column $header value [split $line \t] {
    set row($column) $value
  }
  dict set lengths $row(chain) $row(flops)
}
close $file
if {[dict size $lengths] != 8} {
  puts "SCAN SHIFT FAIL: $option(-chains) lists [dict size $lengths] chains, not 8"
  exit 1
}

# The kit's RVT cells stand for every flavour, which share their function, so
# the copy of the netlist names the RVT cell of each.
set file [open $option(-netlist)]
set netlist [read $file]
close $file
regsub -all {_ASAP7_75t_(L|SL|SRAM)\M} $netlist _ASAP7_75t_R netlist
set file [open $option(-work)/netlist.v w]
puts -nonewline $file $netlist
close $file

# Cell models from the Liberty functions. Yosys leaves out the clock gates,
# whose function Liberty gives as a gating table, so they are written here:
# a latch that is open while the clock is low, and an AND.
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lmap name {AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz
    OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib} {
  set path $liberty/asap7sc7p5t_$name
}]
if {[catch {exec yosys -q -l $option(-work)/cells.log \
    -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $option(-work)/cells.v"} message]} {
  puts "SCAN SHIFT FAIL: the cell models could not be written, see $option(-work)/cells.log"
  exit 1
}
set file [open $option(-work)/clock_gates.v w]
foreach gate [lsort -unique [regexp -all -inline {\mICG\w+_ASAP7_75t_R\M} $netlist]] {
  puts $file "module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"
}
close $file
unset netlist

set sources [list $project/scripts/scan_shift_tb.sv \
  $project/sim/fakeram_256x128.sv $project/sim/fakeram7_128x64.sv \
  $option(-work)/cells.v $option(-work)/clock_gates.v \
  $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $option(-work)/netlist.v]

set start [clock seconds]
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/10ps --top-module scan_shift_tb -Mdir $option(-work)/objects -o scan_shift \
    {*}$sources > $option(-work)/compile.log 2>@1} message]} {
  puts "SCAN SHIFT FAIL: verilator stopped, see $option(-work)/compile.log"
  exit 1
}
set compiled [clock seconds]

set plusargs [lmap {chain length} $lengths {set argument +length$chain=$length}]
catch {exec $option(-work)/objects/scan_shift {*}$plusargs > $option(-work)/simulate.log 2>@1}
set file [open $option(-work)/simulate.log]
set log [read $file]
close $file
foreach line [split $log \n] {
  if {[regexp {^(chain |SCAN SHIFT)} $line]} {
    puts $line
  }
}
puts "scan_shift: build [expr {$compiled - $start}] s, simulation [expr {[clock seconds] - $compiled}] s"
if {![regexp -line {^SCAN SHIFT PASS} $log]} {
  if {![regexp -line {^SCAN SHIFT FAIL} $log]} {
    puts "SCAN SHIFT FAIL: the simulation ended without a verdict, see $option(-work)/simulate.log"
  }
  exit 1
}
