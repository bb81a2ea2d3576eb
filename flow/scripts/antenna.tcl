# Antenna repair on the global routes
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_1_grt.odb

repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_1_antenna.odb
