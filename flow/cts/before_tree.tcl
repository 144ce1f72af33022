# Clock wires at their routed layer, macros off the register tree, no SLVT in the tree

# The platform estimates clock wires at a resistance well above that of the
# layers that carry them, which inflates the tree's insertion delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the macros' clock pins off their nets. Left on, they get a macro tree of their
# own that is clocked well before the flops. after_tree.tcl hangs them on the register tree.
set ::detached_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::detached_macro_clocks] macro clock pins detached"
if {![llength $::detached_macro_clocks]} {
  utl::error FLW 930 "No macro clock pin found to detach."
}

# The tree builder balances with dummy loads, inverters that it picks from any Vt. SLVT
# stays out of the tree, and after_tree.tcl frees it again for timing repair.
set ::slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::slvt_cells
