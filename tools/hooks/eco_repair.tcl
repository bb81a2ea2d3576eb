# Routed ECO with laypnr: repair on extracted wires, reroute and extract again, keep only rounds that gain
repair_routed_timing -rounds 3 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)] \
    -route_args [list -droute_end_iter 64]

# the router's markers after the ECO, where the flow's checks read them
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
