#!/usr/bin/env tclsh
# Off-list instances of Verilog netlists or .odb databases

source [file join [file dirname [info script]] netlist_cells.tcl]

set list_path build/cells/approved.txt
set macros {}
set netlists {}
for {set i 0} {$i < $argc} {incr i} {
    set argument [lindex $argv $i]
    switch -- $argument {
        -list { set list_path [lindex $argv [incr i]] }
        -macros { set macros [lindex $argv [incr i]] }
        default { lappend netlists $argument }
    }
}
if {![llength $netlists]} {
    puts stderr "audit: no netlist given"
    exit 2
}

if {[catch {open $list_path r} channel]} {
    puts stderr "audit: can't read the cell list $list_path"
    exit 2
}
set approved [dict create]
foreach cell [split [read $channel] \n] {
    if {$cell ne ""} {
        dict set approved $cell 1
    }
}
close $channel
if {![dict size $approved]} {
    puts stderr "audit: the cell list $list_path is empty"
    exit 2
}
foreach cell $macros {
    dict set approved $cell 1
}

# Exit 1 on an off-list instance, 2 on a netlist that can't be read
set status 0
foreach netlist $netlists {
    if {[catch {netlist_cells $netlist} pairs]} {
        puts stderr "audit: $pairs"
        exit 2
    }
    set off_list [dict create]
    foreach {instance cell} $pairs {
        if {![dict exists $approved $cell]} {
            puts "off-list: $instance $cell"
            dict incr off_list $cell
        }
    }
    dict for {cell count} $off_list {
        puts "audit: $count x $cell"
    }
    set count [tcl::mathop::+ 0 {*}[dict values $off_list]]
    puts "audit: [expr {[llength $pairs] / 2}] instances, $count off-list in $netlist"
    if {$count} {
        set status 1
    }
}
exit $status
