# Scan insertion, part two: stitch the scan flops into chains by location

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Runs after the timing-driven global placement, so the chains follow the cells'
# final places. The port buffers stand by then: a chain starts behind the input
# buffer of its scan_in bit and ends at the input of the scan_out bit's buffer.
proc port_side_net {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc chain_end_pin {term} {
    set net [$term getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $term
}

# The clock domain of a flop is the port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# chains: one list of scan-in bits for each clock port
set chains $::env(SCAN_CHAINS)
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $clock]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $clock [list [expr {double($x) / $units}] [expr {double($y) / $units}] $inst]
}

# Each chain goes out from its scan pins and comes back to them, so both of its
# ends stand near their ports. The flops of a clock are cut into sectors around
# the pins, one sector a chain, and each sector into an outward and a homeward
# half, walked in arcs a few microns apart.
set first_stage $::env(SCAN_FIRST_STAGE)
set step 5.0
set report {}

proc arcs {entries step descending} {
    set keyed {}
    foreach entry $entries {
        lassign $entry angle distance inst
        set ring [expr {int($distance / $step)}]
        lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
    }
    set order [lsort -real -index 1 $keyed]
    if {$descending} {
        set order [lsort -integer -decreasing -index 0 $order]
    } else {
        set order [lsort -integer -index 0 $order]
    }
    set insts {}
    foreach entry $order {
        lappend insts [lindex $entry 2]
    }
    return $insts
}

dict for {clock bits} $chains {
    if {![dict exists $groups $clock]} {
        error "scan_stitch.tcl: no scan flops on clock $clock"
    }

    # centre of this clock's scan pins
    set sum_x 0.0
    set sum_y 0.0
    foreach bit $bits {
        set term [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
        if {$term eq "NULL"} {
            error "scan_stitch.tcl: scan port bit $bit is missing"
        }
        lassign [$term getFirstPinLocation] found px py
        set sum_x [expr {$sum_x + double($px) / $units}]
        set sum_y [expr {$sum_y + double($py) / $units}]
    }
    set cx [expr {$sum_x / [llength $bits]}]
    set cy [expr {$sum_y / [llength $bits]}]

    # A synchronizer's first stage rides just ahead of its own second stage, so
    # that its output reaches no flop but that one, in function or in shift.
    set ahead [dict create]
    set riders [dict create]
    if {$first_stage ne ""} {
        foreach flop [dict get $groups $clock] {
            set inst [lindex $flop 2]
            if {![regexp $first_stage [$inst getName]]} {
                continue
            }
            # QN may pass an inverter or the reset gate on its way to the second stage
            set second ""
            set nets [list [[$inst findITerm QN] getNet]]
            for {set depth 0} {$depth < 6 && $second eq ""} {incr depth} {
                set following {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        set load [$iterm getInst]
                        set master [[$load getMaster] getName]
                        if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* $master]} {
                            set second $load
                        } elseif {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|ICG)} $master]} {
                            foreach output [$load getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                    lappend following [$output getNet]
                                }
                            }
                        }
                    }
                }
                set nets $following
            }
            if {$second eq ""} {
                error "scan_stitch.tcl: no second stage behind [$inst getName]"
            }
            dict set ahead [$second getName] $inst
            dict set riders [$inst getName] 1
        }
    }

    set entries {}
    foreach flop [dict get $groups $clock] {
        lassign $flop x y inst
        if {[dict exists $riders [$inst getName]]} {
            continue
        }
        lappend entries [list [expr {atan2($y - $cy, $x - $cx)}] [expr {hypot($x - $cx, $y - $cy)}] $inst]
    }
    set entries [lsort -real -index 0 $entries]

    set count [llength $bits]
    set total [llength $entries]
    for {set chain 0} {$chain < $count} {incr chain} {
        set sector [lrange $entries [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $sector] / 2}]
        set members [concat [arcs [lrange $sector 0 [expr {$half - 1}]] $step 0] \
            [arcs [lrange $sector $half end] $step 1]]
        set bit [lindex $bits $chain]

        set ordered {}
        foreach inst $members {
            if {[dict exists $ahead [$inst getName]]} {
                lappend ordered [dict get $ahead [$inst getName]]
            }
            lappend ordered $inst
        }
        set members $ordered

        set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
        set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
        if {$out_term eq "NULL"} {
            error "scan_stitch.tcl: scan output bit $bit is missing"
        }
        set previous [port_side_net $in_term]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_net_$bit"]
            $in_term connect $previous
        }
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The scan output was tied low in the RTL: drop the tie and take the last flop.
        set end [chain_end_pin $out_term]
        set old [$end getNet]
        $end disconnect
        if {$old ne "NULL"} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$old getBTerms]] == 0} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        $end connect $previous
        lappend report "chain $bit ($clock): [llength $members] flops"
    }
}

foreach line $report {
    puts "scan_stitch.tcl: $line"
}
