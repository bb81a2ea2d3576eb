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

# SFU pipe: requests on M3, responses on M5, on every third track, so that the
# router reaches each pin past its neighbours' line ends
set request [concat sfu_req_valid sfu_req_ready [bus sfu_req_ctrl 29] [bus sfu_req_data 256]]
set response [concat sfu_rsp_valid sfu_rsp_ready [bus sfu_rsp_tag 21] [bus sfu_rsp_data 256]]
place_pin_row $response south M5 [expr {($width - [llength $response] * 0.144) / 2}] 0.144

# The macros block M3 from 13 um above the south edge, so request pins under
# them would all turn sideways in that band. Half the requests stand in each
# strip beside the stacks instead, centred on it.
set strip [lindex $::floorplan(fifo,1,0) 0]
set half [expr {([llength $request] + 1) / 2}]
set west [lrange $request 0 [expr {$half - 1}]]
set east [lrange $request $half end]
place_pin_row $west south M3 [expr {($strip - [llength $west] * 0.108) / 2}] 0.108
place_pin_row $east south M3 [expr {$width - ($strip + [llength $east] * 0.108) / 2}] 0.108

# scan toward the die's south edge, clock, reset and wake toward the clock roots
set scan [concat scan_en [bus scan_in 4] [bus scan_out 4]]
place_pin_row $scan south M5 1.0 0.096
set control [list clk rst_n active q0_res_wake q1_res_wake q2_res_wake q3_res_wake]
place_pin_row $control north M5 [expr {($width - [llength $control] * 0.192) / 2}] 0.192

check_all_pins_placed
