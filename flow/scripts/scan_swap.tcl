# Scan insertion, part one: swap every plain flop for its scan twin

# The kit's DFFHQN and DFFLQN have SDFH and SDFL twins with the same drive and QN
# output. The platform's scan_replace fails on ASAP7, so the swap is done here.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm $::env(SCAN_EN_PORT)] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        if {[regexp {^DFF} [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan twin for [$master getName]"
    }

    # note each pin's net, then rebuild the instance under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped for scan flops, [llength $kept] other flops kept"
foreach name $kept {
    puts "scan_swap.tcl: kept $name"
}
