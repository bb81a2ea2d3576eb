# Scan insertion, part two: stitch the scan flops into chains by location

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Positions come from a first placement unless the flow already made one.
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon]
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

# Serpentine order: columns of the given width, up one and down the next, then
# cut into equal runs, so every chain covers one compact region.
set column_width 20.0
set first_stage $::env(SCAN_NO_CHAIN_END)
set scan_in [$block findBTerm $::env(SCAN_IN_PORT)\[0\]]
set report {}
dict for {clock bits} $chains {
    if {![dict exists $groups $clock]} {
        error "scan_stitch.tcl: no scan flops on clock $clock"
    }
    set flops [dict get $groups $clock]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $x $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 2 [lsort -real -index 1 $keyed]]]

    set count [llength $bits]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $ordered $first $last] {
            lappend members [lindex $entry 3]
        }

        # Run each chain toward its scan output pin.
        set bit [lindex $bits $chain]
        set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
        if {$out_term ne "NULL"} {
            lassign [$out_term getFirstPinLocation] found px py
            if {$found} {
                lassign [[lindex $members 0] getLocation] hx hy
                lassign [[lindex $members end] getLocation] tx ty
                if {abs($hx - $px) + abs($hy - $py) < abs($tx - $px) + abs($ty - $py)} {
                    set members [lreverse $members]
                }
            }
        }

        # A chain must not end on the first stage of a synchronizer.
        if {$first_stage ne ""} {
            for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
                if {![regexp $first_stage [[lindex $members $index] getName]]} {
                    break
                }
            }
            set tail [lindex $members $index]
            set members [concat [lreplace $members $index $index] [list $tail]]
        }

        set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
        set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan_stitch.tcl: scan port bit $bit is missing"
        }
        set previous [$in_term getNet]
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
        set old [$out_term getNet]
        $out_term disconnect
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
        $out_term connect $previous
        lappend report "chain $bit ($clock): [llength $members] flops"
    }
}

foreach line $report {
    puts "scan_stitch.tcl: $line"
}
