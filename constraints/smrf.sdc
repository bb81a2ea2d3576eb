# Top level smrf, in ps and fF
# SIGNOFF_MODE selects func or shift. Without it (the flow) the functional
# clocks and budgets apply, and scan_en and test_mode are left free with the
# shift bound.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "smrf.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 714
}
create_clock -name core_clk -period $core_period [get_ports clk]

# ring_clk, asynchronous to core_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test modes
if {$mode eq "func"} {
    # Functional mode: no shift, clock gates follow their enables and the
    # partitions take their resets from the fan-out registers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: scan flops take their scan inputs, every clock gate is open
    # and the partitions take their resets from rst_n.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

proc port_budget {kind reference delay ports} {
    set_${kind}_delay {*}$reference -max $delay $ports
    set_${kind}_delay {*}$reference -min 0 $ports
}

# Chain 39 runs on ring_clk, chains 0 to 38 on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# ports by interface
set sched_inputs [get_ports {sched*_op_valid sched*_op_unit sched*_op_opcode* sched*_op_warp* sched*_op_dst* sched*_op_src* sched*_op_reuse* sched*_op_mask*}]
set sched_outputs [get_ports sched*_op_ready]
set alu_inputs [get_ports alu*_res_*]
set alu_outputs [get_ports alu*_opd_*]
set south_inputs [get_ports {sfu_req_ready sfu_rsp_valid sfu_rsp_tag* sfu_rsp_data* mem_ld_valid mem_ld_tag* mem_ld_data*}]
set south_outputs [get_ports {sfu_req_valid sfu_req_ctrl* sfu_req_data* sfu_rsp_ready mem_ld_ready}]
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set test_outputs [get_ports $core_scan_out]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in[39]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[39]}]

if {$mode eq "shift"} {
    port_budget input $core 5000 [concat $sched_inputs $alu_inputs $south_inputs $test_inputs]
    port_budget output $core 5000 [concat $sched_outputs $alu_outputs $south_outputs $test_outputs]
    port_budget input $ring 5000 $ring_inputs
    port_budget output $ring 5000 $ring_outputs
} else {
    # schedulers, north edge. The quadrant's budgets leave the lower quadrants'
    # nets 190 ps (op fields) and 130 ps (op_valid, op_unit) to their pins.
    port_budget input $core 320 $sched_inputs
    port_budget output $core 320 $sched_outputs

    # ALU pipes, west and east edges
    port_budget input $core 285 $alu_inputs
    port_budget output $core 285 $alu_outputs

    # SFU and memory pipes, south edge
    port_budget input $core 355 $south_inputs
    port_budget output $core 355 $south_outputs

    # test, south edge
    port_budget input $core 355 $test_inputs
    port_budget output $core 355 $test_outputs

    # register ring, north edge
    port_budget input $ring 5000 $ring_inputs
    port_budget output $ring 5000 $ring_outputs
}

# test ports outside shift
# A scan flop takes its scan input only while scan_en is 1, which is shift alone,
# at 10 ns with 5 ns at the port. In func scan_en and test_mode are held at 0, so a
# setup check of a scan port at 714 ps times a path that carries no data there, and
# we make it false. The partitions' chains run straight from these ports to their
# scan pins and back, so the same lines keep every partition scan pin out of setup.
# The flow times one mode with scan_en and test_mode free, so it gives them and the
# core chains' ports the shift bound instead, which keeps repair off them. Chain 39
# is timed on ring_clk at the shift period in every mode already. Hold stays in
# every mode.
if {$mode eq "func"} {
    # scan inputs and the partition scan_in pins they feed: no setup check in func
    set_false_path -setup -from [get_ports scan_in*]
    # scan outputs and the partition scan_out pins behind them: no setup check in func
    set_false_path -setup -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
    # scan_en, test_mode and core scan inputs: shift bound in the flow
    set_max_delay 5000 -from $test_inputs
    # core scan outputs: shift bound in the flow
    set_max_delay 5000 -to $test_outputs
}

# ring node crossings
# The request and acknowledge of the ring node pass through two-flop
# synchronizers, and the data they qualify is held stable until the handshake
# ends, also through a core or ring reset, since those registers have no reset.
# These paths get a bound of one core period and no hold check.
# core to ring: bounded, synchronized handshake
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# core to ring: no hold check, data held stable
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring to core: bounded, synchronized handshake
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring to core: no hold check, data held stable
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# asynchronous resets
# rst_n and ring_rst_n assert at once and release through reset synchronizers.
# rst_n: bounded to one core period into its first stages
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n: no hold check, asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n: bounded to one ring period into its first stages
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n: no hold check, asynchronous assertion
set_false_path -hold -from [get_ports ring_rst_n]
