# Port registers: the registers (up to PORT_REGISTERS_MAX) that meet a port
# through repeaters alone are put beside that port's pin and held there through
# global placement, so the port's budget is spent at the edge and the long wire
# lies inside the cycle.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# follow a net through repeaters to the registers that it reaches, or through
# any gate where logic is 1
proc registers_behind {net direction depth {logic 0}} {
    set found {}
    if {$net eq "NULL" || $depth > ($logic ? 6 : 4)} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$direction eq "load" && [$iterm isInputSignal]} {
            if {[is_register $inst]} {
                if {$pin eq "D"} {
                    lappend found $inst
                }
            } elseif {[is_repeater $inst]} {
                set found [concat $found [registers_behind [[$inst findITerm Y] getNet] load [expr {$depth + 1}] $logic]]
            } elseif {$logic && ![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set found [concat $found [registers_behind [$output getNet] load [expr {$depth + 1}] $logic]]
                    }
                }
            }
        } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
            if {[is_register $inst]} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                set found [concat $found [registers_behind [[$inst findITerm A] getNet] driver [expr {$depth + 1}]]]
            }
        }
    }
    return $found
}

# free sites per row, as lists of taken intervals
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
set ::port_rows $rows
set ::port_die $die
set ::port_taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_x {y_row x_from width direction x_min x_max} {

    set intervals [expr {[dict exists $::port_taken $y_row] ? [dict get $::port_taken $y_row] : {}}]
    set site 54
    set x $x_from
    for {set step 0} {$step < 400} {incr step} {
        if {$x < $x_min || $x + $width > $x_max} {
            return ""
        }
        set clear 1
        foreach interval $intervals {
            lassign $interval a b
            if {$x < $b && $x + $width > $a} {
                set clear 0
                break
            }
        }
        if {$clear} {
            dict lappend ::port_taken $y_row [list $x [expr {$x + $width}]]
            return $x
        }
        set x [expr {$direction > 0 ? $x + $site : $x - $site}]
    }
    return ""
}

# nearest row piece to the pin, then the first free sites inward from the pin's edge
proc place_beside_pin {inst px py} {
    set die $::port_die
    set width [[$inst getMaster] getWidth]
    # rows are cut by the macros: take the piece nearest the pin, across and along
    set best ""
    set best_cost ""
    foreach row $::port_rows {
        lassign $row y x0 x1 orient
        set gap [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
        set cost [expr {abs($y - $py) + $gap}]
        if {$best eq "" || $cost < $best_cost} {
            set best $row
            set best_cost $cost
        }
    }
    lassign $best y x0 x1 orient
    set west [expr {abs($px - [$die xMin])}]
    set east [expr {abs([$die xMax] - $px)}]
    set south [expr {abs($py - [$die yMin])}]
    set north [expr {abs([$die yMax] - $py)}]
    set x ""
    if {min($west, $east) <= min($south, $north)} {
        if {$west < $east} {
            set x [free_x $y [expr {$x0 + 4 * 54}] $width 1 $x0 $x1]
        } else {
            set x [free_x $y [expr {$x1 - 4 * 54 - $width}] $width -1 $x0 $x1]
        }
    } else {
        # North and south pins: the row pieces just inside the edge, nearest
        # first. A pin above a macro takes the row piece beside that macro.
        set pieces {}
        foreach row $::port_rows {
            lassign $row ry rx0 rx1 rorient
            if {abs($ry - $py) < 30 * 270} {
                set gap [expr {$px < $rx0 ? $rx0 - $px : ($px > $rx1 ? $px - $rx1 : 0)}]
                lappend pieces [list [expr {$gap + abs($ry - $py)}] $row]
            }
        }
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign [lindex $piece 1] ry rx0 rx1 rorient
            if {$px > $rx1 - $width} {
                set x [free_x $ry [expr {$rx1 - $width - ($rx1 - $width) % 54}] $width -1 $rx0 $rx1]
            } else {
                set x [free_x $ry [expr {max($rx0, $px - $px % 54)}] $width 1 $rx0 $rx1]
            }
            if {$x ne ""} {
                set y $ry
                set orient $rorient
                break
            }
        }
    }
    if {$x eq ""} {
        return 0
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return 1
}

# Inputs named in PORT_REGISTERS_LOGIC also hold the registers that they reach
# through a few gates (at most PORT_REGISTERS_LOGIC_MAX), so that a control
# input's last gates lie between its pin and those registers. They go first, so
# that their registers take the row pieces nearest the pins.
set ::port_logic [expr {[info exists ::env(PORT_REGISTERS_LOGIC)] ? $::env(PORT_REGISTERS_LOGIC) : {}}]

proc is_logic_port {term} {
    if {[$term getIoType] ne "INPUT"} {
        return 0
    }
    foreach pattern $::port_logic {
        if {[string match $pattern [$term getName]]} {
            return 1
        }
    }
    return 0
}

set terms {}
set others {}
foreach term [$block getBTerms] {
    if {[is_logic_port $term]} {
        lappend terms $term
    } else {
        lappend others $term
    }
}

set placed 0
set skipped 0
foreach term [concat $terms $others] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk|rst_n|scan_)} $name]} {
        continue
    }
    set skip 0
    foreach pattern $::env(PORT_REGISTERS_SKIP) {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    lassign [$term getFirstPinLocation] found px py
    if {!$found} {
        continue
    }
    set direction [expr {[$term getIoType] eq "INPUT" ? "load" : "driver"}]
    set logic [is_logic_port $term]
    set limit [expr {$logic ? $::env(PORT_REGISTERS_LOGIC_MAX) : $::env(PORT_REGISTERS_MAX)}]
    set registers [lsort -unique [registers_behind [$term getNet] $direction 0 $logic]]
    if {[llength $registers] == 0 || [llength $registers] > $limit} {
        incr skipped
        continue
    }
    if {$logic} {
        puts "port_registers.tcl: $name holds [lmap inst $registers {$inst getName}]"
    }
    foreach inst $registers {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        if {[place_beside_pin $inst $px $py]} {
            lappend ::port_registers [$inst getName]
            incr placed
        } else {
            incr skipped
        }
    }
}
puts "port_registers.tcl: $placed registers held beside their pins, $skipped ports without a single register"
