# Abstract and netlists of the hand-off database

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_DATABASE).odb

set lef $::env(HANDOFF_DIR)/vtmp.lef
write_abstract_lef -bloat_occupied_layers $lef

# Drop the obstruction on M9, which covers the supply pins, so that the chip's
# M9 straps can land on them. M8 keeps its obstruction over the block's own straps.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set dropped 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] in {OBS END}} {
    set section [lindex $words 0]
  } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
    set section [expr {[lindex $words 1] eq "M9" ? "M9" : "OBS"}]
  }
  if {$section eq "M9"} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "handoff: no M9 obstruction in $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# Fill, decap and tap cells have supply pins only, so the netlist that keeps
# them also keeps every supply connection.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/vtmp.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/vtmp_physical.v

# Top for reading the timing models back: one instance, every port to a pin of the same name
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {[dict exists $buses $base]} {
    set width [expr {max($width, [lindex [dict get $buses $base] 1])}]
  }
  dict set buses $base [list $direction $width]
}
set readback [open $::env(HANDOFF_WORK)/readback.v w]
puts $readback "module vtmp_readback ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
  lassign $entry direction width
  puts $readback [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $base;" : "  $direction $base;"}]
}
puts $readback "  vtmp block ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $readback "endmodule"
close $readback
