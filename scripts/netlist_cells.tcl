# Instances and their cells, from a Verilog netlist or an OpenROAD database

# {instance cell ...}; raises an error when the netlist can't be read
proc netlist_cells {path} {
    if {![file readable $path]} {
        error "can't read $path"
    }
    switch -- [file extension $path] {
        .odb { set pairs [database_cells $path] }
        .v - .sv { set pairs [verilog_cells $path] }
        default { error "$path is neither a Verilog netlist nor an .odb" }
    }
    if {![llength $pairs]} {
        error "no instance found in $path"
    }
    return $pairs
}

proc database_cells {path} {
    if {[auto_execok openroad] eq ""} {
        error "openroad is not on PATH, so $path can't be read"
    }
    set script [file join [file dirname [file normalize $path]] .netlist_cells.[pid].tcl]
    set channel [open $script w]
    puts $channel "read_db {[file normalize $path]}"
    puts $channel {foreach inst [[ord::get_db_block] getInsts] { puts "INSTANCE\t[$inst getName]\t[[$inst getMaster] getName]" }}
    close $channel
    set status [catch {exec openroad -no_init -no_splash -exit -threads 1 $script 2>@1} output]
    file delete $script
    if {$status} {
        error "openroad could not read $path: [lindex [split $output \n] end]"
    }
    set pairs {}
    foreach line [split $output \n] {
        if {[string match "INSTANCE\t*" $line]} {
            lappend pairs {*}[lrange [split $line \t] 1 2]
        }
    }
    return $pairs
}

proc verilog_cells {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    # Comments and attributes
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text

    set identifier {(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
    set modules {}
    foreach {- name} [regexp -all -inline "\\mmodule\\s+($identifier)" $text] {
        lappend modules [string trimleft $name \\]
    }
    regsub -all {\mendmodule\M} $text ";" text

    set keywords {module input output inout wire reg assign parameter localparam supply0 supply1 tri wand wor defparam genvar integer real}
    set pairs {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp "^($identifier)\\s*($identifier)\\s*(?:\\\[\[^\\\]\]*\\\]\\s*)?\\(" $statement -> cell instance]} {
            continue
        }
        if {$cell in $keywords} {
            continue
        }
        set cell [string trimleft $cell \\]
        if {$cell in $modules} {
            continue
        }
        lappend pairs [string trimleft $instance \\] $cell
    }
    return $pairs
}
