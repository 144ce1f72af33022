# Parasitics of the hand-off database at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_DATABASE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set spef $::env(HANDOFF_DIR)/vtmp_$corner.spef

# Extract a routed database. The kit has one set of extraction rules, so every
# corner's file holds the same parasitics.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  puts "Handoff: $::env(HANDOFF_DATABASE) has no routed wire, so its parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $spef
}
