# Top after the tree: each partition's registers brought to the top's own
# registers by delay cells on the early side

set ::block [ord::get_db_block]
set db [ord::get_db]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set ::pad_master [$db findMaster $::env(CTS_OFFSET_CELL)]
set ::pad_count 0
set ::pad_index 0

# Clock tree delay of a view, read from its Liberty at the clock pin's slew
proc view_insertion {cell slew} {
    foreach path $::env(CTS_OFFSET_VIEWS) {
        set file [open $path]
        set text [read $file]
        close $file
        if {[string first "cell (\"$cell\")" $text] < 0 && [string first "cell ($cell)" $text] < 0} {
            continue
        }
        set start [string first "max_clock_tree_path" $text]
        set table [string range $text $start [expr {$start + 800}]]
        if {$start < 0 || ![regexp {cell_rise\s*\(\s*([^\)\s]*)\s*\)\s*\{([^\}]*)\}} $table -> template body]} {
            error "cts_offset.tcl: no clock tree delay for $cell in $path"
        }
        regexp {values\s*\("([^"]+)"\)} $body -> values
        set shared [format {lu_table_template\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)} $template]
        if {![regexp {index_1\s*\("([^"]+)"\)} $body -> index] && ![regexp $shared $text -> index]} {
            return [lindex [split $values ,] 0]
        }
        set slews [split [string map {" " ""} $index] ,]
        set delays [split [string map {" " ""} $values] ,]
        for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
        lassign [lrange $slews [expr {$i - 1}] $i] s0 s1
        lassign [lrange $delays [expr {$i - 1}] $i] d0 d1
        return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    error "cts_offset.tcl: no view of $cell in CTS_OFFSET_VIEWS"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc pin_value {iterm property} {
    return [get_property [sta::db_to_sta_pin $iterm] $property]
}

# The clock net below every tree cell: partition pins and registers under it
proc collect {net} {
    set blocks {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend blocks $iterm
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            lappend registers $iterm
        } elseif {[output_net $inst] ne "NULL"} {
            lassign [collect [output_net $inst]] below_blocks below_registers
            lappend blocks {*}$below_blocks
            lappend registers {*}$below_registers
        }
    }
    return [list $blocks $registers]
}

# Branches that feed top registers alone, as the input pins at their heads
proc register_branches {net} {
    set heads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [output_net $inst] eq "NULL"} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            continue
        }
        lassign [collect [output_net $inst]] blocks registers
        if {[llength $blocks] == 0 && [llength $registers] > 0} {
            lappend heads $iterm
        } elseif {[llength $blocks] > 0} {
            lappend heads {*}[register_branches [output_net $inst]]
        }
    }
    return $heads
}

# delay cells in front of an input pin, placed beside it
proc pad {iterm cells} {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set cell 0} {$cell < $cells} {incr cell} {
        while {[$::block findInst "clkoffset_$::pad_index"] ne "NULL"} {
            incr ::pad_index
        }
        set name "clkoffset_$::pad_index"
        incr ::pad_count
        set inst [odb::dbInst_create $::block $::pad_master $name]
        $inst setLocation [expr {$x - [$::pad_master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $::block "${name}_clk"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        set net $output
    }
    $iterm connect $net
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Offsets: each partition's registers (pin arrival and view delay) against
# the mean of the top's core-clock registers
proc offsets {clock_net} {
    lassign [collect $clock_net] blocks registers
    set arrivals {}
    foreach iterm $registers {
        set value [pin_value $iterm arrival_max_rise]
        if {[string is double -strict $value]} {
            lappend arrivals $value
        }
    }
    set top [mean $arrivals]
    set result {}
    foreach iterm $blocks {
        set inst [$iterm getInst]
        set arrival [pin_value $iterm arrival_max_rise]
        set slew [pin_value $iterm slew_max_rise]
        set insertion [view_insertion [[$inst getMaster] getName] $slew]
        lappend result [list $iterm [expr {$arrival + $insertion - $top}] $arrival $insertion]
    }
    return [list $top $result]
}

proc report_offsets {clock_net when} {
    lassign [offsets $clock_net] top result
    foreach entry $result {
        lassign $entry iterm offset arrival insertion
        puts [format "cts_offset.tcl: %s, %s: pin %.1f + view %.1f against the top's registers at %.1f: %+.1f ps" \
            $when [[$iterm getInst] getName] $arrival $insertion $top $offset]
    }
    return [list $top $result]
}

set clock_net [[$::block findBTerm $clock_port] getNet]
set step $::env(CTS_OFFSET_STEP)

# CTS_OFFSET_LATER lists partitions (instance, ps) whose registers are aimed
# that much after the others: useful skew where a partition's inputs miss
# setup at the top and its outputs and input hold have the room.
array set ::offset_later {}
if {[env_var_exists_and_non_empty CTS_OFFSET_LATER]} {
    array set ::offset_later $::env(CTS_OFFSET_LATER)
}
proc later_of {iterm} {
    set name [[$iterm getInst] getName]
    return [expr {[info exists ::offset_later($name)] ? $::offset_later($name) : 0.0}]
}

# The latest side sets the aim: early partitions get cells at their clock
# pins, and early top registers at the heads of their own branches.
foreach round {1 2} {
    lassign [report_offsets $clock_net "round $round"] top result
    set latest [tcl::mathfunc::max 0.0 {*}[lmap entry $result {expr {[lindex $entry 1] - [later_of [lindex $entry 0]]}}]]
    foreach entry $result {
        set aim [expr {$latest + [later_of [lindex $entry 0]]}]
        set cells [expr {int(($aim - [lindex $entry 1]) / $step + 0.5)}]
        if {$cells > 0} {
            pad [lindex $entry 0] $cells
        }
    }
    set cells [expr {int($latest / $step + 0.5)}]
    if {$cells > 0} {
        foreach head [register_branches $clock_net] {
            pad $head $cells
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
report_offsets $clock_net "after"
puts "cts_offset.tcl: $::pad_count delay cells"
