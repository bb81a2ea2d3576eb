# Clock arrivals at the registers and memories of the level

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival_of {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || [string is alpha $value]} {
        return ""
    }
    return $value
}

# registers with their places and arrivals
set registers {}
set memory_pins {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set name [get_property [get_property $pin instance] full_name]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend memory_pins [list $pin $inst]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        set arrival [arrival_of $pin]
        if {$arrival ne ""} {
            lassign [$inst getLocation] x y
            lappend registers [list [expr {double($x) / $units}] [expr {double($y) / $units}] $arrival]
        }
    }
}

if {[llength $registers] == 0} {
    puts "clock_report: no register clock arrivals"
    return
}
set arrivals [lmap entry $registers {lindex $entry 2}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_report: %d register clock pins, arrival mean %.1f min %.1f max %.1f" \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Levels: cells from the clock port to each register, clock gates counted
proc clock_levels {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} $name]} {
            if {![$master isBlock]} {
                incr ::level_count($depth)
            }
            continue
        }
        if {[string match ICG* $name]} {
            incr ::tree_cells(gate)
        } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
            incr ::tree_cells(buffer)
        } else {
            incr ::tree_cells(other)
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                clock_levels [$output getNet] [expr {$depth + 1}]
            }
        }
    }
}

unset -nocomplain ::level_count ::tree_cells
array set ::level_count {}
array set ::tree_cells {gate 0 buffer 0 other 0}
set clock_bterm [$block findBTerm [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]]
if {$clock_bterm ne "NULL" && [$clock_bterm getNet] ne "NULL"} {
    clock_levels [$clock_bterm getNet] 0
}
set depths [lsort -integer [array names ::level_count]]
if {[llength $depths] > 0} {
    puts [format "clock_report: %d buffers and %d clock gates in the tree, levels %d to %d (%s)" \
        $::tree_cells(buffer) $::tree_cells(gate) [lindex $depths 0] [lindex $depths end] \
        [join [lmap depth $depths {format "%d: %d" $depth $::level_count($depth)}] ", "]]
}

# slowest clock edge at the registers and at the clock gates
foreach kind {register gate} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_property $pin instance] ref_name]
        if {($kind eq "gate") != [string match ICG* $master]} {
            continue
        }
        set value [get_property $pin slew_max_rise]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin ne ""} {
        puts [format "clock_report: %s clock pin slew max %.1f at %s" $kind $worst $worst_pin]
    }
}

# each memory pin against the registers within 25 um of its macro
set leads {}
foreach entry $memory_pins {
    lassign $entry pin inst
    set arrival [arrival_of $pin]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $units - 25}]
    set x1 [expr {double([$box xMax]) / $units + 25}]
    set y0 [expr {double([$box yMin]) / $units - 25}]
    set y1 [expr {double([$box yMax]) / $units + 25}]
    set near {}
    foreach register $registers {
        lassign $register x y value
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend near $value
        }
    }
    if {$arrival eq "" || [llength $near] == 0} {
        puts "clock_report: [get_property $pin full_name] has no arrival or no registers near it"
        continue
    }
    set local [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set lead [expr {$local - $arrival}]
    lappend leads $lead
    puts [format "clock_report: %s arrival %.1f, %d registers near it at %.1f, lead %.1f" \
        [get_property $pin full_name] $arrival [llength $near] $local $lead]
}
if {[llength $leads] > 0} {
    puts [format "clock_report: memory lead over nearby registers min %.1f max %.1f" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
