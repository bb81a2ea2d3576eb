# Setup and hold of a globally routed level on the router's wire estimates, at every corner
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_1_grt.odb
source $::env(FLOW_SCRIPTS)/parasitics.tcl
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area
