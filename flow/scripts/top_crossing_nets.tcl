# Lower quadrants' scheduler nets held as single wires

# The scheduler pins of u_quad1 and u_quad3 face the channel between the
# quadrant rows, 255 um below their ports, and the only way there is over an
# upper quadrant on M6 and M7. Repeaters have no row on that way, so repair put
# them in the top region and the nets ran 180 um east and back. A net with one
# driver and one sink is therefore kept from buffering, and its driver is sized
# instead; top_wide_nets.tcl widens it before global routing.
set crossing_pins {u_quad1 op_* u_quad3 op_*}

# Timing-driven placement may already have strung repeaters on such a net,
# which then stand in the top region: they come out, so that the port's
# buffer drives the pin, and the net from the port to that buffer is held too.
proc repeaters_before {iterm} {
    set found {}
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
            || [llength [[$iterm getNet] getITerms]] != 2} {
            return $found
        }
        set iterm [$driver findITerm A]
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            return $found
        }
        lappend found [$driver getName]
    }
}

proc hold_port_side {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set input [[$other getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return
        }
        set port_net [$input getNet]
        if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1} {
            set_dont_touch [get_nets [$port_net getName]]
            incr ::port_side
        }
    }
}

set held 0
set shared 0
set ::port_side 0
set removed 0
foreach {inst pins} $crossing_pins {
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        if {![string match $pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set repeaters [repeaters_before $iterm]
        if {[llength $repeaters] > 0} {
            remove_buffers {*}$repeaters
            incr removed [llength $repeaters]
        }
    }
}
# A net that also feeds top logic (op_valid feeds the idle count) was left to
# repair, which strung ten repeaters through the top region and lost 150 ps on
# u_quad1/op_valid. Such a pin gets a buffer of its own at the port, which its
# net then holds like the others.
proc port_net_before {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set split 0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach {inst pins} $crossing_pins {
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {![string match $pins [[$iterm getMTerm] getName]] || $net eq "NULL" || ![$iterm isInputSignal]
            || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
            continue
        }
        set port_net [port_net_before $net]
        if {$port_net eq ""} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master crossing_split_${inst}_$name]
        set own [odb::dbNet_create [ord::get_db_block] crossing_split_net_${inst}_$name]
        [$buffer findITerm A] connect $port_net
        $iterm disconnect
        $iterm connect $own
        [$buffer findITerm Y] connect $own
        lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found px py
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        incr split
    }
}

foreach {inst pins} $crossing_pins {
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {![string match $pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
            set_dont_touch [get_nets [$net getName]]
            incr held
            hold_port_side $iterm
        } else {
            incr shared
        }
    }
}
puts "top_crossing_nets.tcl: $removed repeaters taken out; $split shared nets given a buffer of their own at the port; $held scheduler nets kept from buffering ($::port_side with their port nets), $shared with more sinks left to repair"
