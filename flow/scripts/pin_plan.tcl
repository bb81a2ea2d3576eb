# Pin order and spacing shared by the quadrant, the SFU column and the top

# pins stand on every fourth track of their layer
set ::pin_step(M4) 0.192
set ::pin_step(M3) 0.144
set ::pin_step(M5) 0.192

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ALU pipe: lane l owns bits 32l to 32l+31 of every data bus
proc alu_lane_pins {prefix lane} {
    set pins {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        foreach bus {opd_a opd_b opd_c res_data} {
            lappend pins "${prefix}${bus}\[$bit\]"
        }
    }
    return $pins
}

proc alu_control_pins {prefix} {
    return [concat ${prefix}opd_valid [bus ${prefix}opd_ctrl 27] ${prefix}res_valid \
        [bus ${prefix}res_warp 4] [bus ${prefix}res_dst 5] [bus ${prefix}res_group 2] [bus ${prefix}res_mask 8]]
}

# The outer edge from north to south: lanes 0-3, the control group, lanes 4-7.
proc alu_edge_order {prefix} {
    set pins {}
    foreach lane {0 1 2 3} {
        set pins [concat $pins [alu_lane_pins $prefix $lane]]
    }
    set pins [concat $pins [alu_control_pins $prefix]]
    foreach lane {4 5 6 7} {
        set pins [concat $pins [alu_lane_pins $prefix $lane]]
    }
    return $pins
}

# SFU link from the south: control, credits, then operand and result bits side by side
proc link_order {opd res} {
    set pins [concat ${opd}valid [bus ${opd}ctrl 27] ${opd}credit \
        ${res}valid [bus ${res}warp 4] [bus ${res}dst 5] [bus ${res}group 2] [bus ${res}mask 8] ${res}credit]
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend pins "${opd}data\[$bit\]" "${res}data\[$bit\]"
    }
    return $pins
}

proc load_order {prefix} {
    return [concat ${prefix}valid [bus ${prefix}warp 4] [bus ${prefix}dst 5] [bus ${prefix}group 2] \
        [bus ${prefix}mask 8] ${prefix}credit [bus ${prefix}data 256]]
}

proc scheduler_order {prefix} {
    return [concat ${prefix}op_valid ${prefix}op_ready ${prefix}op_unit [bus ${prefix}op_opcode 8] \
        [bus ${prefix}op_warp 4] [bus ${prefix}op_dst 5] [bus ${prefix}op_src0 5] [bus ${prefix}op_src1 5] \
        [bus ${prefix}op_src2 5] [bus ${prefix}op_src_en 3] [bus ${prefix}op_reuse 3] [bus ${prefix}op_mask 32]]
}

# Snap a coordinate onto the tracks of a layer in the given direction.
proc on_track {layer direction value} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set target [expr {round($value * $units)}]
    if {$direction eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {max(0, min($count - 1, round(double($target - $origin) / $step)))}]
    set best [expr {$origin + $index * $step}]
    return [expr {double($best) / $units}]
}

# Place a list of pins along an edge, from a start coordinate in steps of one pin pitch.
# Ports that the design lacks are skipped and counted.
proc place_pin_row {pins edge layer start step} {
    set block [ord::get_db_block]
    set width [expr {double([[$block getDieArea] xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set height [expr {double([[$block getDieArea] yMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set position $start
    set placed 0

    # Pins on the north and south edges are 0.24 um deep. At the 84 nm that the
    # layer allows, the top's wires that end on the lower quadrants' north pins
    # reached past them into the partition's blockage (10 shorts).
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}] 0.24]
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            set position [expr {$position + $step}]
            continue
        }
        switch $edge {
            west  { set location [list 0 [on_track $layer y $position]] }
            east  { set location [list $width [on_track $layer y $position]] }
            south { set location [list [on_track $layer x $position] 0] }
            north { set location [list [on_track $layer x $position] $height] }
        }
        if {$edge in {north south}} {
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary -pin_size $size
        } else {
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        }
        incr placed
        set position [expr {$position + $step}]
    }
    return $placed
}

proc check_all_pins_placed {} {
    set missing {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term getFirstPinPlacementStatus] eq "NONE"} {
            lappend missing [$term getName]
        }
    }
    if {[llength $missing] > 0} {
        error "pins left unplaced: [lrange $missing 0 20] ([llength $missing] in all)"
    }
}
