# SFU column pins: each quadrant's link level with that quadrant's pins, SFU pipe on the south edge
source $::env(FLOW_SCRIPTS)/pin_plan.tcl
source $::env(FLOORPLAN_TCL)

set width $::floorplan(width)

# links: q0 and q1 west, q2 and q3 east; the upper row sits one quadrant and a channel higher
set step $::pin_step(M4)
foreach {quadrant edge offset} [list 0 west $::floorplan(upper_offset) 1 west 0 2 east $::floorplan(upper_offset) 3 east 0] {
    set links [link_order q${quadrant}_opd_ q${quadrant}_res_]
    place_pin_row $links $edge M4 [expr {$::floorplan(link_bottom) + $offset}] $step
}

# SFU pipe: requests on M3, responses on M5, on every other track
set request [concat sfu_req_valid sfu_req_ready [bus sfu_req_ctrl 29] [bus sfu_req_data 256]]
set response [concat sfu_rsp_valid sfu_rsp_ready [bus sfu_rsp_tag 21] [bus sfu_rsp_data 256]]
place_pin_row $request south M3 [expr {($width - [llength $request] * 0.072) / 2}] 0.072
place_pin_row $response south M5 [expr {($width - [llength $response] * 0.096) / 2}] 0.096

# scan toward the die's south edge, clock, reset and wake toward the clock roots
set scan [concat scan_en [bus scan_in 4] [bus scan_out 4]]
place_pin_row $scan south M5 1.0 0.096
set control [list clk rst_n active q0_res_wake q1_res_wake q2_res_wake q3_res_wake]
place_pin_row $control north M5 [expr {($width - [llength $control] * 0.192) / 2}] 0.192

check_all_pins_placed
