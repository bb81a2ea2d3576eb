# Pin access of two banks in a given orientation, facing each other across a 20 um channel
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(ACCESS_NETLIST)
link_design bank_pair

set height $::env(ACCESS_HEIGHT)
initialize_floorplan -die_area [list 0 0 110.592 $height] -core_area [list 0 0 110.592 $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The origin of a turned instance is not its lower-left corner, so each bank is
# moved until its box starts where asked.
proc put {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * 1000) - [$box xMin]}] [expr {round($y * 1000) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "bank_pin_access: $name $orientation at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
lassign $::env(ACCESS_NORTH) orientation x y
put bank0 $x $y $orientation
lassign $::env(ACCESS_SOUTH) orientation x y
put bank1 $x $y $orientation

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
set_routing_layers -signal M2-M5
pin_access
puts "bank_pin_access: every pin of both banks has an access point"
