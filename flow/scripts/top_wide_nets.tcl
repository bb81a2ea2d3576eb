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
