# Clock sinks of a placed level, by the memory they stand nearest, with their distance from the clock pin

set block [ord::get_db_block]
set ::units [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc sink_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
            return $iterm
        }
    }
    return ""
}

# clock pin at the edge
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL"} {
    error "clock_sinks: no port $clock_port"
}
set box [$bterm getBBox]
set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
puts [format "clock_sinks: pin %s at %.1f %.1f" $clock_port $pin_x $pin_y]

# memories anchor the groups by their centres, and their clock pins are sinks of their own
set ::memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [sink_pin $inst] ne ""} {
        set iterm [sink_pin $inst]
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        lappend ::memories [list [$inst getName] [microns $x] [microns $y] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
if {[llength $::memories] == 0} {
    puts "clock_sinks: no memory or block to group the sinks by"
    return
}

proc nearest_memory {x y} {
    set best ""
    set best_distance 1e12
    foreach memory $::memories {
        lassign $memory name pin_x pin_y mx my
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# registers behind each clock gate
set gates {}
set gated_registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set count 0
    if {[$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
    }
    incr gated_registers $count
    lappend gates [list $inst $count]
}

# every sink by its group
array set group_registers {}
array set group_gates {}
array set group_far {}
array set group_sum {}
set all_far 0.0
set register_count 0
set register_distances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind ""
    if {[$master isBlock]} {
        set kind memory
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        set kind register
    } else {
        continue
    }
    set iterm [sink_pin $inst]
    if {$iterm eq ""} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set group [nearest_memory $x $y]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![info exists group_far($group)] || $distance > $group_far($group)} {
        set group_far($group) $distance
    }
    set all_far [expr {max($all_far, $distance)}]
    if {$kind eq "register"} {
        lappend register_distances $distance
        incr register_count
        incr group_registers($group)
        lassign [expr {[info exists group_sum($group)] ? $group_sum($group) : {0 0 0}}] sx sy sn
        set group_sum($group) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    } elseif {$kind eq "gate"} {
        incr group_gates($group)
    }
}

puts [format "clock_sinks: %d registers, %d clock gates gating %d of them, %d memories" \
    $register_count [llength $gates] $gated_registers [llength $::memories]]
set sizes [lsort -integer [lmap gate $gates {lindex $gate 1}]]
if {[llength $sizes] > 0} {
    puts [format "clock_sinks: registers a gate min %d median %d max %d" \
        [lindex $sizes 0] [lindex $sizes [expr {[llength $sizes] / 2}]] [lindex $sizes end]]
}

foreach memory [lsort -index 0 $::memories] {
    lassign $memory group mx my
    set registers [expr {[info exists group_registers($group)] ? $group_registers($group) : 0}]
    set gate_count [expr {[info exists group_gates($group)] ? $group_gates($group) : 0}]
    set centre "-"
    set centre_distance 0.0
    set far [expr {[info exists group_far($group)] ? $group_far($group) : 0.0}]
    if {$registers > 0} {
        lassign $group_sum($group) sx sy sn
        set cx [expr {$sx / $sn}]
        set cy [expr {$sy / $sn}]
        set centre [format "%.1f %.1f" $cx $cy]
        set centre_distance [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]
    }
    puts [format "clock_sinks: %s pin %.1f %.1f (%.1f um), %d registers around %s (%.1f um), %d gates, farthest sink %.1f um" \
        $group $mx $my [expr {abs($mx - $pin_x) + abs($my - $pin_y)}] $registers $centre $centre_distance \
        $gate_count $far]
}
set register_distances [lsort -real $register_distances]
set last [expr {[llength $register_distances] - 1}]
puts [format "clock_sinks: registers from the pin, median %.1f, 90%% %.1f, 99%% %.1f, farthest %.1f um" \
    [lindex $register_distances [expr {$last / 2}]] [lindex $register_distances [expr {$last * 9 / 10}]] \
    [lindex $register_distances [expr {$last * 99 / 100}]] [lindex $register_distances end]]
puts [format "clock_sinks: farthest sink %.1f um from the pin" $all_far]
