# Detailed route
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_1_antenna.odb

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "droute.tcl: nets are left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
