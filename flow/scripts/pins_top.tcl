# Top pins: each port faces the partition pin that it feeds, the rest by group on its edge
source $::env(FLOW_SCRIPTS)/pin_plan.tcl
source $::env(FLOORPLAN_TCL)

# the partitions stand first, so that their pins have places to face
source $::env(FLOW_SCRIPTS)/macros.tcl

set block [ord::get_db_block]
set ::units [[ord::get_db_tech] getDbUnitsPerMicron]
set width $::floorplan(width)
set height $::floorplan(height)

# edge of each port group; west and east pins go on M4, north and south on M5,
# but for the SFU request, which faces the SFU column's M3 pins
proc port_layer {name edge} {
    if {$edge in {west east}} {
        return {M4 0.192}
    }
    if {[string match sfu_req_* $name]} {
        return {M3 0.072}
    }
    if {[string match sfu_rsp_* $name]} {
        return {M5 0.096}
    }
    return {M5 0.192}
}

proc port_edge {name} {
    switch -glob -- $name {
        alu0_* - alu1_* { return west }
        alu2_* - alu3_* { return east }
        sched* - ring_* - clk - rst_n { return north }
        default { return south }
    }
}

# A port that drives or reads a partition pin alone takes that pin's position.
proc partition_pin_position {term edge} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
            if {$edge in {west east}} {
                return $y
            }
            return $x
        }
    }
    return {}
}

# groups that stand apart from the partitions: ring and clock above the top region,
# load return west of the SFU pins, test east of them
lassign $::floorplan(top_region) region_x0 region_y0 region_x1 region_y1
set fallback_start [dict create north [expr {($region_x0 + $region_x1) / 2 - 30}] \
    south,mem [expr {$region_x0 - 60}] south,other [expr {$region_x1 + 4}] west 1.0 east 1.0]
set fallback_count [dict create]

set wanted [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set edge [port_edge $name]
    set position [partition_pin_position $term $edge]
    if {$position eq ""} {
        set key $edge
        if {$edge eq "south"} {
            set key [expr {[string match mem_* $name] ? "south,mem" : "south,other"}]
        }
        dict incr fallback_count $key
        set position [expr {[dict get $fallback_start $key] + [dict get $fallback_count $key] * 0.192}]
    }
    lassign [port_layer $name $edge] layer step
    dict lappend wanted "$edge $layer" [list $position $name $step]
}

# Sweep each edge and layer in order and keep pins one pitch apart.
dict for {key pins} $wanted {
    lassign $key edge layer
    set last -1e9
    foreach entry [lsort -real -index 0 $pins] {
        lassign $entry position name step
        set position [expr {max($position, $last + $step)}]
        set last $position
        switch $edge {
            west  { set location [list 0 [on_track $layer y $position]] }
            east  { set location [list $width [on_track $layer y $position]] }
            south { set location [list [on_track $layer x $position] 0] }
            north { set location [list [on_track $layer x $position] $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

check_all_pins_placed
