# Standard-cell and memory power of the block over one window of the workload, by partition instance

proc fact {name value} {
    puts $::facts "FACT $name $value"
}

set facts [open $::env(POWER_FACTS) w]
fact window $::env(POWER_WINDOW)

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
foreach {path spef} $::env(POWER_SPEF) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}
set propagated [expr {$::env(POWER_PROPAGATED) eq "1"}]
if {$propagated} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_FACTS).annotation

# sums by group; memories apart from standard cells
set corner [sta::cmd_corner]
set sums {}
set counts {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set name [get_full_name $inst]
    set parts [split $name /]
    set group [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    set kind [expr {[string match fake* $cell] ? "memory" : "cells"}]
    set power [lindex [sta::instance_power $inst $corner] 3]
    dict incr counts "$group $kind"
    if {[dict exists $sums "$group $kind"]} {
        dict set sums "$group $kind" [expr {[dict get $sums "$group $kind"] + $power}]
    } else {
        dict set sums "$group $kind" $power
    }
}
dict for {key watts} $sums {
    lassign $key group kind
    puts $facts [format "POWER %s %s %d %.6f" $group $kind [dict get $counts $key] [expr {$watts * 1000.0}]]
}
set design [sta::design_power $corner]
fact total_mw [format %.6f [expr {[lindex $design 3] * 1000.0}]]
fact macro_mw [format %.6f [expr {[lindex $design 19] * 1000.0}]]
close $facts
