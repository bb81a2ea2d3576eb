# Routed ECO, top only: useful skew on the top's registers that miss setup
#
# The top's input budgets count from the register nearest the mean clock
# arrival, and some registers that capture south-edge inputs (the load
# return's ready and credit registers, the clock controller's idle count)
# sit on tree branches that arrive 40 to 70 ps before it, while their own
# outputs keep 150 ps or more. Each such register gets delay cells in front of
# its clock pin, one at a time and timed again after each, until its setup
# reaches ECO_SKEW_TARGET, while its outputs keep ECO_SKEW_Q_ROOM of setup
# and its D input ECO_SKEW_HOLD_ROOM of hold after one more cell (taken as
# 25 ps at SS and 12 ps at FF, the offset step at the tree's loads; on a
# single clock pin a cell adds about half that). At most ECO_SKEW_MAX_CELLS.
#
# The scan input's hold is left to the hold step that follows, since the
# shift path from the chain's previous flop has setup to spare. Registers
# with no room are left as they are. The registers moved are listed in the
# log and in $RESULTS_DIR/eco_skew.txt.

# This extraction has read the top's south-edge input ends 3 to 20 ps better
# than sign-off, so the target stands above 0.
set skew_target [expr {[env_var_exists_and_non_empty ECO_SKEW_TARGET] ? $::env(ECO_SKEW_TARGET) : 20}]
set skew_q_room [expr {[env_var_exists_and_non_empty ECO_SKEW_Q_ROOM] ? $::env(ECO_SKEW_Q_ROOM) : 30}]
set skew_hold_room [expr {[env_var_exists_and_non_empty ECO_SKEW_HOLD_ROOM] ? $::env(ECO_SKEW_HOLD_ROOM) : 15}]
set skew_max_cells [expr {[env_var_exists_and_non_empty ECO_SKEW_MAX_CELLS] ? $::env(ECO_SKEW_MAX_CELLS) : 8}]
set skew_cell $::env(CTS_OFFSET_CELL)
set skew_slow 25.0
set skew_fast 12.0

# The ends that miss setup first, as names, since a later query can free the paths.
set skew_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        continue
    }
    lappend skew_ends [get_full_name $end]
}

proc skew_pin_slack {inst pin property} {
    set found [get_pins -quiet [get_full_name $inst]/$pin]
    if {$found eq ""} {
        return ""
    }
    return [get_property $found $property]
}

set skew_moved {}
set skew_cells 0
foreach end_name $skew_ends {
    set end [get_pins $end_name]
    set inst [get_cells -of_objects $end]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    # rising-edge scan flops of the top alone; partitions and other cells keep their clocks
    if {![regexp {^SDFH} $master] || [lsearch -exact $skew_moved $inst_name] >= 0} {
        continue
    }
    set d_setup [skew_pin_slack $inst D slack_max]
    set q_setup [skew_pin_slack $inst QN slack_max]
    set hold [skew_pin_slack $inst D slack_min]
    if {![string is double -strict $d_setup] || ![string is double -strict $q_setup] || ![string is double -strict $hold]} {
        puts "eco_skew.tcl: $inst_name has no timed D, QN or D hold, left as it is"
        continue
    }
    # one cell at a time, timed again after each, since a cell's delay on a
    # single clock pin is well under the offset step at the tree's loads
    set clock_pin [get_full_name $inst]/CLK
    set cells 0
    set start_setup $d_setup
    while {$d_setup < $skew_target && $cells < $skew_max_cells
           && $q_setup - $skew_slow >= $skew_q_room && $hold - $skew_fast >= $skew_hold_room} {
        set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -load_pins $clock_pin -buffer_cell $skew_cell -buffer_name clkskew -net_name clkskew_net
        [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet] setSigType CLOCK
        incr cells
        incr skew_cells
        set d_setup [skew_pin_slack $inst D slack_max]
        set q_setup [skew_pin_slack $inst QN slack_max]
        set hold [skew_pin_slack $inst D slack_min]
    }
    if {$cells == 0} {
        puts [format "eco_skew.tcl: %s setup %.1f, Q %.1f, hold %.1f: no room, left as it is" $inst_name $d_setup $q_setup $hold]
        continue
    }
    lappend skew_moved $inst_name
    puts [format "eco_skew.tcl: %s setup %.1f to %.1f, Q %.1f, hold %.1f: %d delay cells on its clock" \
        $inst_name $start_setup $d_setup $q_setup $hold $cells]
}
set skew_file [open $::env(RESULTS_DIR)/eco_skew.txt w]
foreach name $skew_moved {
    puts $skew_file $name
}
close $skew_file
puts "eco_skew.tcl: [llength $skew_moved] registers clocked later by $skew_cells delay cells"
