# Slack and clock arrivals of one level, or of the whole block read flat, in one mode at one corner

proc fact {name value} {
    puts $::facts "FACT $name $value"
}

set facts [open $::env(TIMING_FACTS) w]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
fact mode $mode
fact corner $corner

# netlists of the level and of the partitions below it
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Parasitics come as pairs of instance and file; "-" is the level itself.
set annotated 0
foreach {path spef} $::env(TIMING_SPEF) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    incr annotated
}
fact spef_files $annotated

# With a tree, the SDC places the port budgets after it.
set propagated [expr {$::env(TIMING_PROPAGATED) eq "1"}]
if {$propagated} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE $mode
read_sdc $::env(TIMING_SDC)

# Flat, the partitions' memories lose the 10% derate of their own SDCs, so we set it again.
foreach memory {fakeram_256x128 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

if {$propagated} {
    set_propagated_clock [all_clocks]
}
fact clock_tree $propagated

# What-if sizes, as pairs of instance and cell; the parasitics stay those of the layout.
if {[info exists ::env(TIMING_RESIZE)]} {
    foreach {instance master} $::env(TIMING_RESIZE) {
        replace_cell [get_cells $instance] $master
        fact resized "$instance $master"
    }
}

# slack, in ps
set scale [sta::unit_scale time]
fact setup_ws_ps [format %.1f [expr {[sta::worst_slack_cmd max] / $scale}]]
fact setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] / $scale}]]
fact hold_ws_ps [format %.1f [expr {[sta::worst_slack_cmd min] / $scale}]]
fact hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] / $scale}]]
report_checks -path_delay max -group_path_count 20 -format end > $::env(TIMING_FACTS).setup
report_checks -path_delay min -group_path_count 20 -format end > $::env(TIMING_FACTS).hold
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} > $::env(TIMING_FACTS).paths

# whole paths to the ports that are asked for
if {[info exists ::env(TIMING_PORT_PATHS)] && $::env(TIMING_PORT_PATHS) ne ""} {
    set report [open $::env(TIMING_FACTS).ports w]
    close $report
    foreach port $::env(TIMING_PORT_PATHS) {
        report_checks -path_delay max -to [get_ports $port] -fields {capacitance slew fanout} -digits 1 >> $::env(TIMING_FACTS).ports
    }
}

# Clock arrival at every register and memory clock pin, grouped by partition instance.
if {$propagated} {
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set parts [split $name /]
        set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
            append group ":memory"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend groups "[get_name $clock] $group" $arrival
        }
    }
    dict for {key arrivals} $groups {
        set sorted [lsort -real $arrivals]
        set sum 0.0
        foreach value $arrivals {
            set sum [expr {$sum + $value}]
        }
        puts $facts [format "CLOCK %s %d %.1f %.1f %.1f" $key [llength $arrivals] \
            [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
    }
}

close $facts
