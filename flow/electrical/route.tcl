# Detailed routing of the electrically repaired database, in a session without parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_electrical_placed.odb 5_route.sdc
if {![grt::have_routes]} {
  error "Electrical: 5_6_electrical_placed.odb holds no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_electrical_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Electrical: nets left unrouted"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_6_electrical.odb
