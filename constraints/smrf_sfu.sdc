# SFU partition smrf_sfu, in ps and fF
# SIGNOFF_MODE selects func or shift. Without it (the flow) the functional
# clock and budgets apply, and scan_en is left free with the shift bound.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "smrf_sfu.sdc: unknown mode $mode"
}

# core_clk, the gated root clock from the top
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 714
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The FIFO macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# test modes
if {$mode eq "func"} {
    # Functional mode: no shift, clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan flops take their scan inputs and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

proc port_budget {kind reference delay ports {earliest 0}} {
    set_${kind}_delay {*}$reference -max $delay $ports
    set_${kind}_delay {*}$reference -min $earliest $ports
}

# The quadrant links come from a quadrant register across one channel, which
# brings at least 25 ps, in shift as well. With 0 ps the credit registers, clocked
# 30 to 60 ps after the reference register at FF, missed hold on q1_res_credit.
set link_inputs [get_ports {q*_opd_valid q*_opd_ctrl* q*_opd_data* q*_res_credit}]

if {$mode eq "shift"} {
    port_budget input $core 5000 [all_inputs -no_clocks]
    port_budget output $core 5000 [all_outputs]
    port_budget input $core 5000 $link_inputs 25
} else {
    # quadrant links, both inner edges
    port_budget input $core 357 $link_inputs 25
    port_budget output $core 357 [get_ports {q*_opd_credit q*_res_valid q*_res_warp* q*_res_dst* q*_res_group* q*_res_mask* q*_res_data*}]
    port_budget output $core 400 [get_ports {q*_res_wake active}]

    # SFU pipe, south edge
    port_budget input $core 415 [get_ports {sfu_req_ready sfu_rsp_valid sfu_rsp_tag* sfu_rsp_data*}]
    port_budget output $core 415 [get_ports {sfu_req_valid sfu_req_ctrl* sfu_req_data*}]
    port_budget output $core 435 [get_ports sfu_rsp_ready]

    # reset and scan
    port_budget input $core 200 [get_ports rst_n]
    port_budget input $core 475 [get_ports {scan_en scan_in*}]
    port_budget output $core 475 [get_ports scan_out*]
}

# scan ports outside shift
# A scan flop takes its scan input only while scan_en is 1, which is shift alone,
# at 10 ns with 5 ns at the port. In func scan_en is held at 0, so a setup check of
# scan_in or scan_out at 714 ps times a path that carries no data there, and we make
# it false. The flow times one mode with scan_en free, so it gives scan_en and the
# scan ports the shift bound instead, which keeps repair off them. Hold stays in
# every mode.
if {$mode eq "func"} {
    # scan inputs: no setup check in func
    set_false_path -setup -from [get_ports scan_in*]
    # scan outputs: no setup check in func
    set_false_path -setup -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
    # scan_en and scan inputs: shift bound in the flow
    set_max_delay 5000 -from [get_ports {scan_en scan_in*}]
    # scan outputs: shift bound in the flow
    set_max_delay 5000 -to [get_ports scan_out*]
}
