# Input ports without a buffer get one

# Sign-off's port_buffers check fails on an input that drives logic directly.
# Port buffering left 24 ring_in_data inputs of the final revision's top so,
# and a partition's scan inputs have no loads until the chains are stitched
# after it, so each input that does not drive a single buffer gets one here.
set clock_ports {clk ring_clk}
set added 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_input
    incr added
}
puts "port_buffers.tcl: $added input ports given a buffer"
