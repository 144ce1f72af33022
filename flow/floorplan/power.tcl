# Power grid: rails on M1 and M2, thin M5 straps, a dense M8 and M9 mesh, an M5 grid over each macro

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Stacks from M9 straight down to the rails leave the rows between macros and under the
# M8 straps unconnected (PDN-0179), so thin M5 straps pick the rails up first.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7

# The specification's power grid section derives these widths and pitches from the
# block's current. Every net has an M8 and an M9 strap each 10.8 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Eight rows of cuts at most between M5 and M8, so that the stack's M6 pad stays
# 0.6 um tall, under the 640 nm that M6 allows (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 across their M4 supply pins, stacked up to the M8 straps
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macro_masters $master] < 0} {
    lappend macro_masters $master
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters -halo $halo
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macro -layers {M4 M5}
# Over the macros, wires that cross east-west have M6 alone, and run 09's global
# routing overflowed there with eight rows of cuts, whose pads took about a tenth of
# M6. Four rows keep each pad 0.29 um tall.
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
