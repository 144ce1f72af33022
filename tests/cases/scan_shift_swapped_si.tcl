# Broken chain for the scan shift check: flops 1000 and 1001 of chain 3 trade
# their scan inputs, so the first loops on itself and the chain loses it.
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

set file [open $::env(SCAN_ORDER)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position instance
  if {$chain eq "3" && $position in {1000 1001}} {
    set flop($position) [$block findInst $instance]
  }
}
close $file

set first [$flop(1000) findITerm SI]
set second [$flop(1001) findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Fill, decap and tap cells carry no logic and have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
