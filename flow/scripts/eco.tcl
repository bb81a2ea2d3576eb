# ECO on the routed database: the last setup and hold misses, repaired on extracted wires
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_2_route.odb

source $::env(ECO_REPAIR_TCL)
check_placement -verbose
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}

# the routed database that the checks and the finish read
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
