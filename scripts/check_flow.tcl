# Facts about one level's flow database for scripts/check_flow.py, one "FACT name value" line each

proc fact {name value} {
    puts $::facts "FACT $name $value"
}

proc detail {name text} {
    puts $::facts "DETAIL $name $text"
}

set facts [open $::env(FLOW_FACTS) w]

# libraries at both corners, then the database
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
if {[info exists ::env(FLOW_DEF)]} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOW_DEF)
} else {
    read_db $::env(FLOW_ODB)
}
set block [ord::get_db_block]
fact instances [llength [$block getInsts]]

# Every object query of the SDC is repeated pattern by pattern, so that a
# pattern matching nothing is named even where others in its list match.
set unmatched {}
proc watch_query {command} {
    rename ::$command ::flow_check_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {[string index $word 0] eq "-"} {
                if {$word ne "-quiet"} {
                    lappend flags $word
                }
                if {$word in {-filter -of_objects -hsc}} {
                    incr index
                    lappend flags [lindex $args $index]
                }
            } else {
                lappend patterns $word
            }
        }
        if {"-of_objects" ni $flags} {
            foreach list $patterns {
                foreach pattern $list {
                    if {[llength [::flow_check_@COMMAND@ {*}$flags -quiet $pattern]] == 0} {
                        lappend ::unmatched "@COMMAND@ $pattern"
                    }
                }
            }
        }
        return [::flow_check_@COMMAND@ {*}$args]
    }]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    watch_query $command
}

# A routed level is timed with its tree, so the SDC places its port budgets after it.
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED) eq "1"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
fact unmatched [llength $unmatched]
foreach query [lsort -unique $unmatched] {
    detail unmatched $query
}

# Unclocked registers, and endpoints (register and memory inputs, outputs) that no constraint
# times. An input that reaches no cell is no endpoint, so an unread port does not count, and
# a pin held by a tie cell, or on no net, has no path to time.
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} {
        return 0
    }
    foreach driver $drivers {
        if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 0
        }
    }
    return 1
}

fact clocks_clean [check_setup -verbose -no_clock > $::env(FLOW_FACTS).clocks]
set unconstrained 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {($slack eq "" || $slack eq "INF" || $slack eq "inf") && ![tied $pin]} {
        incr unconstrained
        if {$unconstrained <= 20} {
            detail unconstrained [get_full_name $pin]
        }
    }
}
fact unconstrained $unconstrained

# macros and partitions: placed, inside the die, on the grid, apart, R0 or MY
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set blocks {}
set illegal 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend blocks $inst
    set box [$inst getBBox]
    set name [$inst getName]
    set faults {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend faults "not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "orientation [$inst getOrient]"
    }
    if {$faults ne {}} {
        incr illegal
        detail macro "$name [$master getName]: [join $faults {, }]"
    }
}
for {set first 0} {$first < [llength $blocks]} {incr first} {
    set a [[lindex $blocks $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $blocks]} {incr second} {
        set b [[lindex $blocks $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr illegal
            detail macro "[[lindex $blocks $first] getName] overlaps [[lindex $blocks $second] getName]"
        }
    }
}
fact macros [llength $blocks]
fact macros_illegal $illegal

# supply pins of every instance on a supply net of their kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 20} {
                detail supply "[$inst getName]/[[$iterm getMTerm] getName] ($kind)"
            }
        }
    }
}
fact supply_unconnected $unconnected

# each supply net in one piece, fed at its block pins
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set name [$net getName]
        set status [catch {check_power_grid -net $name -error_file $::env(FLOW_FACTS).$name} message]
        fact "grid_$name" [expr {$status == 0 ? "joined" : "broken"}]
        if {$status != 0} {
            detail grid "$name: [string range $message 0 200]"
        }
    }
}

# signal nets with two or more pins and no wire
set unrouted 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        incr unrouted
        if {$unrouted <= 20} {
            detail unrouted [$net getName]
        }
    } else {
        incr routed
    }
}
fact nets_routed $routed
fact nets_unrouted $unrouted

# worst slack over both corners, with the flow's wire values
source $::env(FLOW_PARASITICS)
if {$routed} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set scale [sta::unit_scale time]
fact setup_ws_ps [format %.1f [expr {[sta::worst_slack_cmd max] / $scale}]]
fact hold_ws_ps [format %.1f [expr {[sta::worst_slack_cmd min] / $scale}]]
report_checks -path_delay min_max -group_path_count 5 -format end > $::env(FLOW_FACTS).paths

close $facts
