# After global placement the port registers may move again for legalization and sizing
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "release_port_registers.tcl: $released port registers released"
