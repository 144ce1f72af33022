# Hand-off SDC of one mode at the one corner in CORNERS, with every port delay as a number

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_DATABASE).odb
set corner $::env(CORNERS)
read_spef $::env(HANDOFF_DIR)/vtmp_$corner.spef

set mode $::env(HANDOFF_MODE)
set committed $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_sdc $committed

# Late or early arrival of a clock's rising edge at a register's clock pin,
# empty where none arrives
proc rising_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] - [$clock time rise]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}

# Arrivals, with the SDC's drivers and derates set. A budget that counts from
# the register nearest the mean is timed from that register's late arrival
# for -max and its early arrival for -min, so those two resolve the delays.
set arrivals [open $::env(HANDOFF_WORK)/arrival_${mode}_$corner.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set register [lindex [at_mean_arrival $name] end]
  set reference($name) [get_full_name $register]
  set arrival($name,max) [rising_arrival $register $clock max]
  set arrival($name,min) [rising_arrival $register $clock min]
  set mean [mean_clock_arrival $name]

  # Spread of the registers' arrivals, each midway between early and late, macros aside
  set middles {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [rising_arrival $pin $clock min]
    set late [rising_arrival $pin $clock max]
    if {$early ne "" && $late ne "" && ![string match fakeram* [get_name [[$pin instance] cell]]]} {
      lappend middles [expr {($early + $late) / 2}]
    }
  }
  puts $arrivals [format "%s\t%s\t%s\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $name $mean \
    $reference($name) $arrival($name,min) $arrival($name,max) \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  puts [format "Handoff: %s at %s in %s mode: mean %.1f ps, %s from %.1f to %.1f ps" $name $corner $mode \
    $mean $reference($name) $arrival($name,min) $arrival($name,max)]
}
close $arrivals

# Port slacks under the committed SDC, for the comparison with the hand-off SDC
source $::env(HANDOFF_SCRIPTS)/ports.tcl
write_port_slacks $::env(HANDOFF_WORK)/slack_committed_${mode}_$corner.tsv

# Rewrite the committed SDC. Each port delay that counts from the register
# becomes the same delay from the clock pin, with the register's arrival added
# to an input delay and taken off an output delay.
set channel [open $committed]
set text [read $channel]
close $channel
set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*set_propagated_clock \[all_clocks\]\s*\}}
if {![regsub $propagated $text {set_propagated_clock [all_clocks]} text]} {
  error "handoff: $committed does not propagate its clocks once the tree is built"
}

# Ports of an SDC argument by bus, for the tables
proc port_names {argument} {
  if {[regexp {^\$(\w+)$} $argument -> variable] && [info exists ::$variable]} {
    set names {}
    foreach port [set ::$variable] {
      set name [regsub {\[\d+\]$} [get_full_name $port] {}]
      if {$name ni $names} {
        lappend names $name
      }
    }
    return [join $names {, }]
  }
  return [regsub {^\[get_ports \{?([^\]\}]*)\}?\]$} $argument {\1}]
}

set references [dict create]
set budgets [open $::env(HANDOFF_WORK)/budgets_${mode}_$corner.tsv w]
set resolved {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    foreach clock [lsort -unique [regexp -all -inline {at_mean_arrival\s+\w+} $text]] {
      set clock [lindex $clock 1]
      lappend resolved [format "# %s reaches %s from %.1f ps (early) to %.1f ps (late) at the %s corner." \
        $clock $reference($clock) $arrival($clock,min) $arrival($clock,max) $corner]
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line \
      -> indent command variable side budget ports]} {
    if {![dict exists $references $variable] || ![string is double -strict $budget]} {
      error "handoff: can't resolve '$line' in $committed"
    }
    set clock [dict get $references $variable]
    set time $arrival($clock,[string range $side 1 end])
    set delay [expr {$command eq "set_input_delay" ? $budget + $time : $budget - $time}]
    lappend resolved [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $delay $ports]
    puts $budgets [join [list $mode $corner $command [port_names $ports] $side $clock $budget [format %.1f $delay]] \t]
    continue
  }
  foreach variable [dict keys $references] {
    if {[string first "\$$variable" $line] >= 0} {
      error "handoff: can't resolve '$line' in $committed"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff: can't resolve '$line' in $committed"
  }
  lappend resolved $line
}
close $budgets

# Title line, then a note of where the numbers come from
set first [lindex $resolved 0]
set note "# Port delays from the clock pins, for $::env(HANDOFF_DATABASE) at the $corner corner"
set output [open $::env(HANDOFF_DIR)/vtmp_${mode}_$corner.sdc w]
puts -nonewline $output [join [linsert [lrange $resolved 1 end] 0 $first $note] \n]
close $output
