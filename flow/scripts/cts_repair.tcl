# Timing repair after the tree: port budgets follow the built tree, then setup and hold
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# Every partition input has a hold bound of 0 against the tree's mean arrival,
# and the clock derates alone take about 40 ps of it, so the SFU column needs
# more hold buffers than repair allows by default (20% of its cells).
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
