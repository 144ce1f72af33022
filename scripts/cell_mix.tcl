#!/usr/bin/env tclsh
# SLVT share of cells and hold-buffer share of cell area, in a Verilog netlist or an .odb

source [file join [file dirname [info script]] netlist_cells.tcl]

set slvt_limit_pct 35.0
set hold_limit_pct 8.0

set macros {}
set platform ""
if {[info exists ::env(FLOW_HOME)]} {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
}
set netlist ""
for {set i 0} {$i < $argc} {incr i} {
    set argument [lindex $argv $i]
    switch -- $argument {
        -macros { set macros [lindex $argv [incr i]] }
        -platform { set platform [lindex $argv [incr i]] }
        default { set netlist $argument }
    }
}
if {$netlist eq ""} {
    puts stderr "cell_mix: no netlist given"
    exit 2
}

# Cell areas from the kit's LEF
set areas [dict create]
foreach path [glob -nocomplain [file join $platform lef asap7sc7p5t_*.lef]] {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^(?:MACRO|SITE)\s+(\S+)} $line -> cell]} {
            continue
        }
        if {$cell ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set areas $cell [expr {$width * $height}]
        }
    }
}
if {![dict size $areas]} {
    puts stderr "cell_mix: no standard-cell LEF under $platform/lef"
    exit 2
}

if {[catch {netlist_cells $netlist} pairs]} {
    puts stderr "cell_mix: $pairs"
    exit 2
}

# Tap, fill and decap cells and macros are left out of both counts
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
foreach {instance cell} $pairs {
    if {$cell in $macros || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    if {![dict exists $areas $cell]} {
        puts stderr "cell_mix: $cell of $instance is not a kit cell"
        exit 2
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt
    }
    set area [expr {$area + [dict get $areas $cell]}]
    if {[string match hold* [lindex [split $instance /] end]]} {
        set hold_area [expr {$hold_area + [dict get $areas $cell]}]
    }
}
if {!$cells} {
    puts stderr "cell_mix: no standard cell in $netlist"
    exit 2
}

# Exit 1 over either limit; 2 above, when something can't be read
set status 0
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set verdict [expr {$slvt_pct > $slvt_limit_pct ? "over" : "within"}]
if {$verdict eq "over"} {
    set status 1
}
puts [format "cell_mix: SLVT share %.1f%% (%d of %d cells), %s the limit of %.0f%%" $slvt_pct $slvt $cells $verdict $slvt_limit_pct]
set verdict [expr {$hold_pct >= $hold_limit_pct ? "over" : "within"}]
if {$verdict eq "over"} {
    set status 1
}
puts [format "cell_mix: hold-buffer area %.1f%% (%.2f of %.2f um2), %s the limit of %.0f%%" $hold_pct $hold_area $area $verdict $hold_limit_pct]
exit $status
