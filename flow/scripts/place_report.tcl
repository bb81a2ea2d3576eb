# Read a placed level: worst setup paths at the slow corner, congestion, a picture

read_db $::env(STAGE_ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach view $::env(REPORT_LIBS) {
    read_liberty $view
}
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
estimate_parasitics -placement

set out $::env(REPORT_PREFIX)
report_worst_slack -max > $out.timing.txt
report_tns >> $out.timing.txt

# Functional paths apart from scan_en, which is constant in function and runs at
# the shift period in test.
set functional_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne $::env(SCAN_EN_PORT)} {
        lappend functional_inputs $port
    }
}

report_checks -path_delay max -from [all_registers] -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out.timing.txt
report_checks -path_delay max -from $functional_inputs -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out.timing.txt
report_checks -path_delay max -from [get_ports $::env(SCAN_EN_PORT)] -group_path_count 1 -digits 1 >> $out.timing.txt
report_design_area > $out.area.txt

# global route for the congestion map; the placement is not changed
set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) 0.25
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose
