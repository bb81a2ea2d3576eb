# Quadrant pins: ALU on the outer (west) edge, scheduler on the north, links and the rest on the inner (east)
source $::env(FLOW_SCRIPTS)/pin_plan.tcl
source $::env(FLOORPLAN_TCL)

set width $::floorplan(width)
set height $::floorplan(height)

# outer edge, north to south, centred on the band
set alu [alu_edge_order alu_]
set step $::pin_step(M4)
set north_end [expr {($::floorplan(band_bottom) + $::floorplan(band_top)) / 2 + [llength $alu] * $step / 2}]
set north_end [expr {min($north_end, $height - 1.0)}]
place_pin_row $alu west M4 $north_end -$step

# Scheduler, on the north edge over the lane channel nearest the middle. The
# middle itself lies over two back-to-back banks, where an input's first buffer
# stood 40 um from its pin behind 43 fF of wire.
set middle [expr {$width / 2}]
set centre ""
foreach lane {0 1 2 3} {
    set channel_centre [expr {[lindex $::floorplan(bank,$lane,1) 0] - $::floorplan(channel) / 2}]
    if {$centre eq "" || abs($channel_centre - $middle) < abs($centre - $middle)} {
        set centre $channel_centre
    }
}
set scheduler [concat [scheduler_order ""] op_enable]
set step $::pin_step(M5)
place_pin_row $scheduler north M5 [expr {$centre - [llength $scheduler] * $step / 2}] $step

# inner edge: SFU links between link_bottom and link_top, facing the SFU column
set links [link_order sfu_opd_ sfu_res_]
set step $::pin_step(M4)
if {$::floorplan(link_bottom) + [llength $links] * $step > $::floorplan(link_top)} {
    error "pins_quad.tcl: [llength $links] link pins do not fit between $::floorplan(link_bottom) and $::floorplan(link_top) um"
}
place_pin_row $links east M4 [expr {$::floorplan(link_bottom) + $step / 2}] $step

# load return, then clock, reset, scan and status above the links
set other [concat [load_order ld_] clk rst_n scan_en [bus scan_in 8] [bus scan_out 8] active]
place_pin_row $other east M4 [expr {$::floorplan(link_top) + 2 * $step}] $step

check_all_pins_placed
