# Detailed routing of the repaired database, in a session without parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
if {![grt::have_routes]} {
  error "ECO: 5_4_eco_placed.odb holds no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
