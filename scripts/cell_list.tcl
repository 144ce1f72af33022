#!/usr/bin/env tclsh
# Approved ASAP7 cell list, derived from the installed kit by removal only

set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/cells"}]
if {$argc > 1} {
    set platform [lindex $argv 1]
} elseif {[info exists ::env(FLOW_HOME)]} {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
} else {
    puts stderr "cell_list: FLOW_HOME is not set and no platform folder was given"
    exit 2
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

# Threshold-voltage flavour from the cell's name suffix
proc flavour {cell} {
    if {[regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $cell -> tag]} {
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $tag]
    }
    return ""
}

# Drive strength token: x1, x2p67, x12f, xp33 and so on
proc drive {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell "" base
    if {[regexp {x(\d*)(?:p(\d+))?[A-Za-z]*$} $base -> whole fraction]} {
        if {$whole eq ""} {
            return 0.$fraction
        }
        return $whole[expr {$fraction eq "" ? "" : ".$fraction"}]
    }
    return ""
}

# LEF macros
set lef_files [lsort [glob -nocomplain [file join $platform lef asap7sc7p5t_*.lef]]]
if {![llength $lef_files]} {
    fail "no standard-cell LEF under $platform/lef"
}
set in_lef [dict create]
foreach path $lef_files {
    foreach {- cell} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]] {
        dict set in_lef $cell [file tail $path]
    }
}

# GDS structures
proc gds_structures {path} {
    set data [read_text $path]
    set names {}
    set offset 0
    set size [string length $data]
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Su length
        if {$length < 4} break
        binary scan $data @[expr {$offset + 2}]cu record
        # STRNAME
        if {$record == 6} {
            lappend names [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] "\0"]
        }
        incr offset $length
    }
    return $names
}

set gds_files [lsort [glob -nocomplain [file join $platform gds asap7sc7p5t_*.gds]]]
if {![llength $gds_files]} {
    fail "no standard-cell GDS under $platform/gds"
}
set in_gds [dict create]
foreach path $gds_files {
    foreach cell [gds_structures $path] {
        dict set in_gds $cell 1
    }
}

# Liberty cells, their corners and kinds
set liberty_files [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_*.lib*]]]
if {![llength $liberty_files]} {
    fail "no standard-cell Liberty under $platform/lib/NLDM"
}
set corners [dict create]
set kinds [dict create]
foreach path $liberty_files {
    if {![regexp {_(SS|TT|FF)_} [file tail $path] -> corner]} {
        fail "no corner in the name of [file tail $path]"
    }
    set text [read_text $path]
    set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    if {![llength $starts]} {
        fail "no cell in [file tail $path]"
    }
    set cells {}
    foreach {whole name} $starts {
        lappend cells [lindex $whole 0] [string range $text {*}$name]
    }
    lappend cells [string length $text] ""
    foreach {start cell} [lrange $cells 0 end-2] {next -} [lrange $cells 2 end] {
        dict set corners $cell $corner 1
        set body [string range $text $start $next]
        if {[regexp {clock_gating_integrated_cell} $body]} {
            dict set kinds $cell "clock gate"
        } elseif {[regexp -line {^\s*latch\s*\(} $body]} {
            dict set kinds $cell latch
        } elseif {[regexp -line {^\s*ff\s*\(} $body]} {
            dict set kinds $cell flip-flop
        }
    }
}

# Removal
set approved {}
set removed {}
foreach cell [lsort -unique [concat [dict keys $in_lef] [dict keys $corners]]] {
    set size [drive $cell]
    set kind [expr {[dict exists $kinds $cell] ? [dict get $kinds $cell] : ""}]
    if {$size ne "" && $size < 1} {
        lappend removed $cell "drive $size is below 1"
    } elseif {[flavour $cell] eq "SLVT" && $kind ne ""} {
        lappend removed $cell "SLVT $kind"
    } elseif {![dict exists $in_lef $cell]} {
        lappend removed $cell "no LEF abstract"
    } elseif {![dict exists $in_gds $cell]} {
        lappend removed $cell "no layout in the kit's GDS ([dict get $in_lef $cell] is a placeholder)"
    } elseif {[dict exists $corners $cell] && [dict size [dict get $corners $cell]] != 3} {
        lappend removed $cell "Liberty at [join [dict keys [dict get $corners $cell]] {, }] only"
    } else {
        lappend approved $cell
    }
}

# Cells that synthesis and repair must not pick, for make's DONT_USE_CELLS
set dont_use $removed
foreach cell $approved {
    regsub {_ASAP7_75t_[A-Z]+$} $cell "" base
    switch -- $base {
        DFFHQx4 - DFFLQx4 {
            lappend dont_use $cell "output Q, while every scan flip-flop has QN only, so the scan swap has no twin"
        }
        DFFASRHQNx1 {
            lappend dont_use $cell "asynchronous set and reset, which no scan flip-flop has"
        }
    }
}

file mkdir $out_dir
set channel [open [file join $out_dir approved.txt] w]
puts $channel [join $approved \n]
close $channel
foreach {name pairs} [list removed.tsv $removed dont_use.tsv $dont_use] {
    set channel [open [file join $out_dir $name] w]
    foreach {cell reason} $pairs {
        puts $channel "$cell\t$reason"
    }
    close $channel
}

puts "cell_list: [llength $approved] approved, [expr {[llength $removed] / 2}] removed, [expr {[llength $dont_use] / 2}] dont_use, in $out_dir"
