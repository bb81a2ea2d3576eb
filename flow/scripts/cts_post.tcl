# After the tree: each memory's leaf moved up a level, so its clock leads its registers

# The tree builder gives every memory a leaf buffer of its own, balanced to the
# registers around it. Feeding that leaf from the net one level further up
# clocks the memory a buffer's delay ahead of its registers, which gives the
# banks most of their hold at the cost of the address path.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_LEAD_MACROS)} {
        lappend memories $inst
    }
}

set moved 0
set kept {}
foreach inst $memories {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set clock_pin $iterm
            break
        }
    }
    set leaf [driver_of [$clock_pin getNet]]
    set others 0
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            incr others
        }
    }
    set upper [driver_of [[$leaf findITerm A] getNet]]
    if {$others > 0 || ![string match BUF* [[$leaf getMaster] getName]] || $upper eq ""
        || ![string match BUF* [[$upper getMaster] getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set input [$leaf findITerm A]
    set source [[$upper findITerm A] getNet]
    $input disconnect
    $input connect $source
    incr moved
}
puts "cts_post.tcl: $moved memory leaves moved up a level, [llength $kept] kept"
foreach name $kept {
    puts "cts_post.tcl: kept $name"
}

# at the top, the partitions' registers brought to the top's own
if {[env_var_exists_and_non_empty CTS_OFFSET_VIEWS]} {
    source $::env(FLOW_SCRIPTS)/cts_offset.tcl
}
