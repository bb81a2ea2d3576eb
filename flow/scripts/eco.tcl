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
# A level whose sign-off reads setup a few ps worse than this extraction takes
# them out below ECO_SETUP_ROOM instead of 0.
set hold_room [expr {[env_var_exists_and_non_empty ECO_HOLD_ROOM] ? $::env(ECO_HOLD_ROOM) : 40}]
set setup_room [expr {[env_var_exists_and_non_empty ECO_SETUP_ROOM] ? $::env(ECO_SETUP_ROOM) : 0}]
set candidates {}
foreach inst [get_cells hold*] {
    set output [get_pins [get_full_name $inst]/Y]
    set setup [get_property $output slack_max]
    if {$setup < $setup_room} {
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
# Every input port keeps a buffer of its own as well. Repairs after placement
# may remap or take out the one that the flow put there (op_enable and
# scan_in[0] of the final quadrant Q17), so each input that no longer drives a
# single buffer gets one back, by the rule of the placement's port buffers.
array unset port_input_before
foreach inst [$block getInsts] {
    set port_input_before([$inst getName]) 1
}
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
foreach inst [$block getInsts] {
    if {[regexp {^port_input} [$inst getName]] && ![info exists port_input_before([$inst getName])]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
array unset port_input_before

# The top's registers that miss setup with room on their outputs are clocked
# later: the load return's ready and credit registers and the clock
# controller's idle count capture south-edge inputs on tree branches that
# arrive 40 to 70 ps before the register from which the input budgets count,
# while their outputs keep 150 ps or more (eco_skew.tcl). ECO_SKEW = 0 turns
# it off.
if {$::env(DESIGN_NAME) eq "smrf" && ![env_var_equals ECO_SKEW 0]} {
    source $::env(FLOW_SCRIPTS)/eco_skew.tcl
}

# Hold misses that repair leaves get delay cells on their own branch.
# Hold repair buffers the register's D pin, and where that pin also ends a
# path that misses setup it gives up (RSZ-0064): the SFU column's credit
# registers take the response tag and the quadrants' credits, which are short,
# and sfu_rsp_valid, which is not. Along the worst hold path to each such end,
# the first cell input whose setup slack covers the cells' slow delay (about
# 25 ps each) and ECO_HOLD_SETUP gets them in front of it alone.
set hold_target [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 10}]
set hold_setup [expr {[env_var_exists_and_non_empty ECO_HOLD_SETUP] ? $::env(ECO_HOLD_SETUP) : 15}]
set delay_cell BUFx2_ASAP7_75t_L
set delay_fast 11.0
set delay_slow 25.0
# The ends are kept as objects, since an end may be an output port as well as a pin.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    lappend ends [get_property $path endpoint]
}
set delayed 0
foreach end_object $ends {
    set end [get_full_name $end_object]
    set path [find_timing_paths -path_delay min -to $end_object]
    set slack [get_property $path slack]
    if {$slack >= $hold_target} {
        continue
    }
    set cells [expr {int(ceil(($hold_target - $slack) / $delay_fast))}]
    set chosen ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
            continue
        }
        if {[get_property $pin slack_max] >= $cells * $delay_slow + $hold_setup} {
            set chosen $pin
            break
        }
    }
    if {$chosen eq ""} {
        puts "eco.tcl: $end hold [format %.1f $slack], no pin on its path with setup for $cells delay cells"
        continue
    }
    set net [[sta::sta_to_db_pin $chosen] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -load_pins [get_full_name $chosen] -buffer_cell $delay_cell \
            -buffer_name hold_path -net_name hold_path_net
        incr delayed
    }
    puts "eco.tcl: $end hold [format %.1f $slack], $cells delay cells before [get_full_name $chosen]"
}

# Hold at named partition input pins. A partition input whose setup and hold
# window is narrower than the gap between this session's timing and sign-off's
# gets no delay cell from the rule above, which needs setup room, and the
# repair that follows reads its hold about 7 ps better than sign-off and stops
# at its 5 ps margin. The level's pin list (ECO_HOLD_PINS, one pin a line) gives
# each such pin ECO_HOLD_PIN_COUNT delay cells of its own right in front of it,
# held from that repair together with the buffers of its chain back to the
# port; with one cell the repair left out the hold cell that it adds there
# itself, so two are needed for one more.
set pin_count [expr {[env_var_exists_and_non_empty ECO_HOLD_PIN_COUNT] ? $::env(ECO_HOLD_PIN_COUNT) : 2}]
set pinned 0
set held_pin_chains {}
if {[env_var_exists_and_non_empty ECO_HOLD_PINS]} {
    set pin_cell [expr {[env_var_exists_and_non_empty ECO_HOLD_PIN_CELL] ? $::env(ECO_HOLD_PIN_CELL) : "BUFx2_ASAP7_75t_SL"}]
    set file [open $::env(ECO_HOLD_PINS)]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} {
            continue
        }
        set pin [get_pins -quiet $line]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            error "eco.tcl: $line in ECO_HOLD_PINS is no input pin of this level"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        for {set cell 0} {$cell < $pin_count} {incr cell} {
            insert_buffer -load_pins $line -buffer_cell $pin_cell -buffer_name hold_pin -net_name hold_pin_net
        }
        # The new cell and every buffer of the single-sink chain back to the
        # port are held through the repair, which would otherwise take the
        # chain's earlier hold buffers out for the setup that the cell costs.
        set iterm [sta::sta_to_db_pin $pin]
        while {1} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
                break
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            if {![$driver isDoNotTouch]} {
                $driver setDoNotTouch 1
                lappend held_pin_chains $driver
            }
            set iterm [$driver findITerm A]
        }
        incr pinned
    }
}

detailed_placement
global_route -end_incremental
puts "eco.tcl: $pinned partition input pins given $pin_count hold cells of their own"
puts "eco.tcl: $removed of [llength $candidates] hold buffers on paths that miss setup taken out"
puts "eco.tcl: $buffered output ports given a buffer of their own"
puts "eco.tcl: $delayed delay cells on hold paths"

# The repair keeps each input's single buffer, which it could otherwise
# remap or take out again; its size stays as it is now. A level whose inputs
# need their buffers resized sets ECO_HOLD_PORT_BUFFERS to 0.
set held_port_buffers {}
set hold_port_buffers [expr {[env_var_exists_and_non_empty ECO_HOLD_PORT_BUFFERS] ? $::env(ECO_HOLD_PORT_BUFFERS) : 1}]
foreach term [expr {$hold_port_buffers ? [$block getBTerms] : {}}] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set inst [[lindex $iterms 0] getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_port_buffers $inst
        }
    }
}
puts "eco.tcl: [llength $held_port_buffers] input port buffers held through the repair"
source $::env(ECO_REPAIR_TCL)
foreach inst [concat $held_port_buffers $held_pin_chains] {
    $inst setDoNotTouch 0
}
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
