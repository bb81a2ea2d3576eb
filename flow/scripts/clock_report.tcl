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
