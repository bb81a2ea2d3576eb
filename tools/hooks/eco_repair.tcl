# Routed ECO with laypnr: repair on extracted wires, reroute and extract again, keep only rounds that gain
set eco_rounds 3
set eco_hold_margin 5
set eco_options {}

# The SFU column ends within a few ps of sign-off, which reads its setup about
# 4 ps worse and its hold about 2 ps worse than this repair's extraction. It
# aims 6 ps past both, at high effort, with area priced low (its rows start
# at 27%), and takes small gains.
if {$::env(DESIGN_NAME) eq "smrf_sfu"} {
    set_opt_config -area_per_period 20
    set_effort high
    set eco_rounds 5
    set eco_hold_margin 6
    set eco_options {-more_rounds -all_gains -setup_margin 6}
}

# The quadrant's rows start near 30% as well. Sign-off has read its setup up
# to 1 ps worse than this repair's extraction (Q17 base: +0.6 here, -0.3 there),
# so it aims 3 ps past setup. Its second round gained too little to be kept on
# Q18 (base +0.2 ps, final -0.7 ps after the first), so it takes small gains.
if {$::env(DESIGN_NAME) eq "smrf_quad"} {
    set_opt_config -area_per_period 20
    set_effort high
    set eco_rounds 5
    set eco_options {-more_rounds -all_gains -setup_margin 3}
}

# The top's worst ends are crossings that no repair on the routed top mends, and
# the repair stops at once while they miss; it takes every gain on the others.
if {$::env(DESIGN_NAME) eq "smrf"} {
    set_effort high
    set eco_rounds 5
    set eco_options {-more_rounds -all_gains}
}

repair_routed_timing -rounds $eco_rounds -hold_margin $eco_hold_margin {*}$eco_options \
    -extract_args [list -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)] \
    -route_args [list -droute_end_iter 64]

# the router's markers after the ECO, where the flow's checks read them
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
