# Scan flops in place of the plain ones. SE goes to scan_en through a buffer tree; SI loops
# back to the flop's own output until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "Port scan_en drives no net."
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set swapped 0
set inverters 0
set scan_flops {}
set without_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge inverted drive suffix]} {
    if {[$master isSequential] && ![string match SDF* [$master getName]] && [regexp {^DFF} [$master getName]]} {
      lappend without_twin [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend without_twin [$inst getName]
    continue
  }

  set name [$inst getName]
  set module [$inst getModule]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name 0 $module]
  connect $scan D $data
  connect $scan CLK $clock
  lappend scan_flops $scan

  # A flop with a true output keeps it through an inverter after the twin's QN.
  if {$inverted eq "N"} {
    connect $scan QN $output
    connect $scan SI $output
  } else {
    set complement [odb::dbNet_create $block ${name}_scan_qn]
    connect $scan QN $complement
    connect $scan SI $complement
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_$suffix] ${name}_scan_inverter 0 $module]
    connect $inverter A $complement
    connect $inverter Y $output
    incr inverters
  }
  incr swapped
}

# Scan enable through a tree of buffers, at most 32 loads a net, leaves in name order so
# that a leaf serves registers of one bus. The resizer stalls on one net of every flop.
# The buffers are marked do-not-touch, because timing-driven placement removes every
# buffer first and the resizer never rebuilds a net that the SDC holds constant.
set fanout 32
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set loads {}
foreach scan [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops] {
  lappend loads [$scan findITerm SE]
}
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $fanout} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set index ${level}_[expr {$first / $fanout}]
    set net [odb::dbNet_create $block scan_enable_$index]
    foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $load connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
    connect $buffer Y $net
    lappend tree $buffer
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  $load connect $scan_enable
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

puts "Scan swap: $buffers buffers in $level levels carry scan_en to the scan flops"
puts "Scan swap: $swapped flops replaced by their scan twins, $inverters with an inverter for a true output"
if {[llength $without_twin]} {
  utl::error FLW 921 "Flops without a scan twin: [join [lrange $without_twin 0 19]]"
}
