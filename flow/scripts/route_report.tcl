# Routed timing at every corner, clock arrivals and limits of one stage
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage $::env(REPORT_STAGE).odb

set out $::env(REPORT_PREFIX)
extract_routed $out
read_sdc_on_wires $out

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.txt
report_clock_skew > $out.clock.txt
source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_design_area

# Worst slacks over both corners, in the metrics folder beside the flow's own
# stages, named to sort after them.
set metrics [open $::env(LOG_DIR)/$::env(REPORT_METRICS).json w]
puts $metrics [format "\{\n  \"%s__timing__setup__ws\": %.2f,\n  \"%s__timing__hold__ws\": %.2f,\n  \"%s__timing__setup__tns\": %.2f\n\}" \
    $::env(REPORT_STAGE) [sta::worst_slack -max] $::env(REPORT_STAGE) [sta::worst_slack -min] \
    $::env(REPORT_STAGE) [sta::total_negative_slack -max]]
close $metrics
