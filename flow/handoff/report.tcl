# Tables of the hand-off views, written to handoff.rst beside them
#   tclsh flow/handoff/report.tcl -handoff DIR -database DATABASE.odb -corners "slow typical fast" -modes "func shift"

array set option $argv
set handoff $option(-handoff)
set work $handoff/work
set corners $option(-corners)
set modes $option(-modes)

# Rows of a tab-separated file, each a list of its fields
proc rows {path} {
  if {![file readable $path]} {
    error "handoff report: $path is missing"
  }
  set channel [open $path]
  set rows [lmap line [split [string trim [read $channel]] \n] {split $line \t}]
  close $channel
  return $rows
}

# A list-table, its first row the header
proc table {title widths rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row $rows {
    set mark "*"
    foreach cell $row {
      append text "   $mark - [expr {$cell eq "" ? "--" : $cell}]\n"
      set mark " "
    }
  }
  return "$text\n"
}

proc number {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

set text "Hand-off views\n==============\n\n"
append text "These views were written by ``make handoff`` from [file tail $option(-database)]"
append text " in [file dirname $option(-database)]. Times are in ps.\n\n"

# Views
set views {
  vtmp.gds {Layout, streamed by the flow with the platform's layer map. The SRAM macros are empty cells.}
  vtmp.lef {Abstract: outline, signal pins, obstructions on M1 to M8, supply pins on M9.}
  vtmp_slow.lib {Timing model at SS.} vtmp_typical.lib {Timing model at TT.} vtmp_fast.lib {Timing model at FF.}
  vtmp.v {Netlist without fill, decap and tap cells.}
  vtmp_physical.v {Netlist with every cell and supply connection.}
  vtmp_slow.spef {Parasitics, slow corner.} vtmp_typical.spef {Parasitics, typical corner.}
  vtmp_fast.spef {Parasitics, fast corner.}
  scan_chains.tsv {Scan chains, their ports, lengths and lockup latches.} scan_order.tsv {Scan order, flop by flop.}
  cells/approved.txt {Approved cell list.} audit.txt {Cell-list audit of the netlists.}
}
foreach mode $modes {
  foreach corner $corners {
    lappend views vtmp_${mode}_$corner.sdc "SDC of the $mode mode at the $corner corner, port delays as numbers."
  }
}
set rows {{File Contents Size}}
foreach {file contents} $views {
  set size [expr {[file exists $handoff/$file] ? [format "%.1f MB" [expr {[file size $handoff/$file] / 1e6}]] : "not written"}]
  lappend rows [list ``$file`` $contents $size]
}
append text [table "Views" "25 60 15" $rows]

# Clock arrivals
set rows {{Mode Clock Corner Earliest Latest Mean Register Early Late}}
foreach mode $modes {
  foreach corner $corners {
    foreach row [rows $work/arrival_${mode}_$corner.tsv] {
      lassign $row - - clock mean register early late earliest latest
      lappend rows [list $mode ``$clock`` $corner $earliest $latest $mean ``$register`` $early $late]
    }
  }
}
append text "Earliest and latest are the registers' arrivals, each midway between its\n"
append text "early and late arrival, and their difference is the skew. "
append text "The committed SDCs count each port budget from the register whose clock\n"
append text "arrival is nearest the mean, at its late arrival for -max and its early\n"
append text "arrival for -min. The hand-off SDCs add that arrival to each input delay and\n"
append text "take it off each output delay, so that every delay counts from the clock pin.\n\n"
append text [table "Clock arrival at the registers" "7 7 8 9 9 9 33 9 9" $rows]

# Hand-off SDCs against the committed ones
set rows [list [concat Mode $corners]]
foreach mode $modes {
  set row [list $mode]
  foreach corner $corners {
    set committed [rows $work/slack_committed_${mode}_$corner.tsv]
    set rechecked [rows $work/slack_handoff_${mode}_$corner.tsv]
    set largest 0.0
    set compared 0
    foreach before $committed after $rechecked {
      set a [lindex $before 3]
      set b [lindex $after 3]
      if {$a ne "" && $b ne ""} {
        set largest [expr {max($largest, abs($b - $a))}]
        incr compared
      }
    }
    lappend row [format "%.1f (%d slacks)" $largest $compared]
  }
  lappend rows $row
}
append text "Each hand-off SDC was timed on the block again, with its drivers and\n"
append text "derates, and its port slacks held against those of the committed SDC.\n\n"
append text [table "Largest slack difference at the compared ports" "16 [lrepeat [llength $corners] [expr {84 / [llength $corners]}]]" $rows]

# Port delays as resolved
foreach mode $modes {
  set rows [list [concat Ports Delay Budget $corners]]
  set order {}
  foreach corner $corners {
    foreach row [rows $work/budgets_${mode}_$corner.tsv] {
      lassign $row - - command ports side clock budget delay
      set key [list $ports $command $side $clock $budget]
      if {$key ni $order} {
        lappend order $key
      }
      dict set resolved $key $corner $delay
    }
  }
  foreach key $order {
    lassign $key ports command side clock budget
    set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
    lappend rows [concat [list "``$ports``" "$kind $side, ``$clock``" $budget] \
      [lmap corner $corners {dict get $resolved $key $corner}]]
  }
  append text [table "Port delays of the $mode mode" "34 16 10 [lrepeat [llength $corners] [expr {40 / [llength $corners]}]]" $rows]
}

# Models against the block
append text "Each timing model was read back into OpenSTA alone, under the constraints\n"
append text "its block had, its arcs derated as the block's cells, with no delay outside\n"
append text "the ports and no uncertainty. The block's figures come from the session that\n"
append text "wrote the model. An input's figures are its setup and hold time at the pin, and\n"
append text "an output's its latest and earliest change after the clock edge at the pin.\n\n"
set header {Port Arc}
foreach corner $corners {
  lappend header "$corner block" "$corner model"
}
set rows [list $header]
set order {}
foreach corner $corners {
  foreach source {block model} {
    foreach row [rows $work/ports_${source}_$corner.tsv] {
      lassign $row interface port arc value
      if {[list $port $arc] ni $order} {
        lappend order [list $port $arc]
      }
      dict set timing [list $port $arc] $corner $source $value
    }
  }
}
# Largest difference by corner, the earliest output change apart
set worst [dict create]
foreach key $order {
  lassign $key port arc
  set row [list ``$port`` [string map {_ " "} $arc]]
  set kind [expr {$arc eq "clock_to_output_min" ? "earliest" : "other"}]
  foreach corner $corners {
    set block [dict get $timing $key $corner block]
    set model [dict get $timing $key $corner model]
    lappend row [number $block] [number $model]
    if {$block ne "" && $model ne ""} {
      set difference [expr {abs($model - $block)}]
      if {![dict exists $worst $kind $corner] || $difference > [dict get $worst $kind $corner]} {
        dict set worst $kind $corner $difference
      }
    }
  }
  lappend rows $row
}
append text [table "Port timing of the block and of its model" "22 14 [lrepeat [expr {2 * [llength $corners]}] [expr {64 / (2 * [llength $corners])}]]" $rows]
foreach {kind words} {other "setup, hold and latest output change" earliest "earliest output change"} {
  append text "The largest difference in $words is[join [lmap corner $corners {
    format " %.1f ps at %s" [expr {[dict exists $worst $kind $corner] ? [dict get $worst $kind $corner] : 0}] $corner
  }] ,].\n"
}
append text "\n"

# Abstract
set channel [open $handoff/vtmp.lef]
set lef [read $channel]
close $channel
regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
set pins [dict create]
set obstructions {}
set section ""
foreach line [split $lef \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set section PIN }
    OBS { set section OBS }
    LAYER {
      if {$section eq "PIN"} {
        dict set pins $pin [lindex $words 1]
      } elseif {$section eq "OBS"} {
        lappend obstructions [lindex $words 1]
      }
    }
  }
}
set layers [dict create]
dict for {pin layer} $pins {
  dict lappend layers $layer $pin
}
set rows {{Layer Pins}}
foreach layer [lsort [dict keys $layers]] {
  set names [dict get $layers $layer]
  lappend rows [list $layer [expr {[llength $names] > 4 ? [llength $names] : "``[join $names {``, ``}]``"}]]
}
append text "The abstract is $width x $height um, with obstructions on [join $obstructions {, }].\n\n"
append text [table "Abstract pins by layer" "30 70" $rows]

# Audit
set channel [open $handoff/audit.txt]
set audit [lsearch -all -inline [split [read $channel] \n] {audit: * instances,*}]
close $channel
append text "The cell-list audit gave:\n\n"
foreach line $audit {
  append text "* [string map [list $handoff/ {}] $line]\n"
}

set channel [open $handoff/handoff.rst w]
puts -nonewline $channel $text
close $channel
puts "handoff report: $handoff/handoff.rst"
