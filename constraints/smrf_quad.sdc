# Quadrant partition smrf_quad, in ps and fF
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
    error "smrf_quad.sdc: unknown mode $mode"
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

# The bank macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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

set scheduler_inputs [get_ports {op_valid op_unit op_opcode* op_warp* op_dst* op_src* op_reuse* op_mask*}]

if {$mode eq "shift"} {
    # tester, half of the 10 ns shift period at every port
    port_budget input $core 5000 [all_inputs -no_clocks]
    port_budget output $core 5000 [all_outputs]

    # the same top wires carry the scheduler nets and the chains in shift
    port_budget input $core 5000 $scheduler_inputs 50
    port_budget input $core 5000 [get_ports scan_in*] 50
} else {
    # scheduler, north edge. Every copy's nets bring at least 25 ps, which the top
    # adds where its wire is short. With 50 ps the top padded the upper copies'
    # nets with up to 145 ps of hold buffers at SS, against a few inside here.
    # The lower copies' nets cross an upper quadrant with no repeater and need
    # 190 ps after the top's 320. The op fields meet that at their port registers.
    # op_valid and op_unit pass the last gates of the ready logic, which the flow
    # holds at the pins, and keep 60 ps more, about what the routed quadrants need.
    port_budget input $core 510 $scheduler_inputs 25
    port_budget input $core 450 [get_ports {op_valid op_unit}] 25
    port_budget output $core 440 [get_ports op_ready]

    # ALU pipe, outer edge
    port_budget input $core 345 [get_ports alu_res_*]
    port_budget output $core 345 [get_ports alu_opd_*]

    # SFU partition links
    port_budget input $core 357 [get_ports {sfu_opd_credit sfu_res_valid sfu_res_warp* sfu_res_dst* sfu_res_group* sfu_res_mask* sfu_res_data*}]
    port_budget output $core 357 [get_ports {sfu_opd_valid sfu_opd_ctrl* sfu_opd_data* sfu_res_credit}]

    # load return and control from the top
    port_budget input $core 357 [get_ports {ld_valid ld_warp* ld_dst* ld_group* ld_mask* ld_data* op_enable}]
    port_budget output $core 357 [get_ports ld_credit]
    port_budget output $core 400 [get_ports active]

    # reset and scan. The scan maxima time no setup in func, where the exceptions
    # below remove it, and only the 50 ps minimum binds, for hold.
    port_budget input $core 200 [get_ports rst_n]
    port_budget input $core 540 [get_ports {scan_en scan_in*}] 50
    port_budget output $core 500 [get_ports scan_out*]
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
