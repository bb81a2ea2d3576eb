# Wide wires for the lower quadrants' scheduler nets

# These nets cross an upper quadrant on M6 and M7, where no row holds a
# repeater for 255 um, so they take twice the width and spacing on those layers.
create_ndr -name crossing -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set widened 0
foreach inst {u_quad1 u_quad3} {
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        if {[string match op_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            assign_ndr -ndr crossing -net [[$iterm getNet] getName]
            incr widened
        }
    }
}
puts "top_wide_nets.tcl: $widened scheduler nets of the lower quadrants widened on M6 and M7"

# Hold repair sized some of these nets' drivers down to BUFx3 for the 50 ps
# minimum at FF, which cost up to 45 ps at SS on 255 um of wire. Each net into
# these pins that has one sink and a buffer for its driver (the held nets, and
# op_valid, whose other sink repair split off) gets a BUFx12f driver, and both
# are kept, so that hold is padded on the port nets below instead.
set sized 0
set kept 0
foreach inst {u_quad1 u_quad3} {
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {![string match op_* [[$iterm getMTerm] getName]] || $net eq "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
                if {[[$driver getMaster] getName] ne "BUFx12f_ASAP7_75t_SL"} {
                    replace_cell [get_cells [$driver getName]] BUFx12f_ASAP7_75t_SL
                    incr sized
                }
                set_dont_touch [get_cells [$driver getName]]
                set_dont_touch [get_nets [$net getName]]
                incr kept
            }
        }
    }
}
detailed_placement
puts "top_wide_nets.tcl: $kept scheduler nets kept with their buffers, $sized of these made BUFx12f"

# Their wide wires are too fast at FF for the 50 ps minimum that the quadrant's
# scheduler inputs ask. The port nets, a few microns at the north edge, are
# released, so that the repairs after global routing pad them there.
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
        unset_dont_touch [get_nets [$net getName]]
        incr released
    }
}
puts "top_wide_nets.tcl: $released port nets released for hold repair"
