# Filler and decap cells in the free sites of the routed rows
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_route.odb

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
