# Fill and decap in every row before detailed routing, so that the router sees their M1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
