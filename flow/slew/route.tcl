# Detailed routing of the slew ECO's database, in a session without parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_12_slew_placed.odb 5_route.sdc
if {![grt::have_routes]} {
  error "Slew ECO: 5_12_slew_placed.odb holds no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_12_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Slew ECO: nets left unrouted"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_12_slew.odb
