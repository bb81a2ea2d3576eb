# ECO on the routed database: the last setup and hold misses, repaired on extracted wires
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_2_route.odb
extract_routed $::env(RESULTS_DIR)/5_2_eco_start
read_sdc_on_wires $::env(RESULTS_DIR)/5_2_eco_start

# Hold buffers put in before routing can stand on paths that later grew slow,
# and now miss setup while meeting hold with room to spare. Each such buffer
# comes out, worst setup first, and hold is read again before the next one.
# It must leave 40 ps of hold at its output, a little over twice its own delay
# at the slow corner, or ECO_HOLD_ROOM.
set hold_room [expr {[env_var_exists_and_non_empty ECO_HOLD_ROOM] ? $::env(ECO_HOLD_ROOM) : 40}]
set candidates {}
foreach inst [get_cells hold*] {
    set output [get_pins [get_full_name $inst]/Y]
    set setup [get_property $output slack_max]
    if {$setup < 0} {
        lappend candidates [list $setup [get_full_name $inst]]
    }
}
set removed 0
global_route -start_incremental
foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    if {[get_property [get_pins $name/Y] slack_min] > $hold_room} {
        remove_buffers $name
        incr removed
    }
}

# Every output port keeps a buffer of its own. Timing repair may take out the
# one that the placement put there, and the scan outputs of the stitched chains
# never had one, so the last flop drove the pin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$buffered]
    set port_net [odb::dbNet_create $block port_net_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $term disconnect
    $term connect $port_net
    lassign [$term getFirstPinLocation] found px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr buffered
}
detailed_placement
global_route -end_incremental
puts "eco.tcl: $removed of [llength $candidates] hold buffers on paths that miss setup taken out"
puts "eco.tcl: $buffered output ports given a buffer of their own"

source $::env(ECO_REPAIR_TCL)
check_placement -verbose
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}

# The repairs' new cells get their supply pins, and the routed database that
# the checks and the finish read is written.
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
