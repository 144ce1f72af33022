# Instance and net names of the ECO's start database, for the patch generator

read_db $::env(ECO1_START)
set file [open $::env(ECO1_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "inst [$inst getName]"
}
foreach net [[ord::get_db_block] getNets] {
  puts $file "net [$net getName]"
}
close $file
