# SFU column before global placement: port registers, then the result credits at the south end
source $::env(FLOW_SCRIPTS)/port_registers.tcl

# A quadrant's result credit counter takes the response tag from the south
# edge in the cycle it arrives, and the quadrant's returned credit from a
# register at that quadrant's link, a whole cycle earlier. Placed for wire
# length alone, the upper quadrants' counters sat 200 um up the column and the
# tag's path missed by 28 ps, so the counters are held beside the response
# valid pin through global placement, as the port registers are.
lassign [[$block findBTerm sfu_rsp_valid] getFirstPinLocation] found px py
if {!$found} {
    error "sfu_pre_place.tcl: sfu_rsp_valid has no pin"
}
set held 0
foreach inst [$block getInsts] {
    if {[string match {u_return.credits*} [$inst getName]] && [place_beside_pin $inst $px $py]} {
        incr held
    }
}
if {$held == 0} {
    error "sfu_pre_place.tcl: no result credit register could be held"
}
puts "sfu_pre_place.tcl: $held result credit registers held beside sfu_rsp_valid"
