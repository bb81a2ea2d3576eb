# Macro placement: find each macro by master and by the indices in its instance name

source $::env(FLOORPLAN_TCL)

# Instance name patterns give the indices: lane and bank parity in the quadrant,
# quadrant and slice in the SFU column.
set ::macro_patterns {
    fakeram_256x128   {lane\D*(\d+)\D.*?(even|odd|bank\D*(\d))}
    fakeregfile_64x64 {quad\D*(\d+)\D.*?slice\D*(\d+)}
}

proc macro_key {master name} {
    set pattern [dict get $::macro_patterns $master]
    if {$master eq "fakeram_256x128"} {
        if {![regexp $pattern $name -> lane which index]} {
            error "macros.tcl: no lane and bank in '$name'"
        }
        if {$which eq "even"} {
            set bank 0
        } elseif {$which eq "odd"} {
            set bank 1
        } else {
            set bank $index
        }
        return "bank,$lane,$bank"
    }
    if {![regexp $pattern $name -> quadrant slice]} {
        error "macros.tcl: no quadrant and slice in '$name'"
    }
    return "fifo,$quadrant,$slice"
}

set placed 0
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists ::floorplan(place,[$inst getName])]} {
        set key place,[$inst getName]
    } elseif {[dict exists $::macro_patterns $master]} {
        set key [macro_key $master [$inst getName]]
    } else {
        continue
    }
    if {![info exists ::floorplan($key)] || [dict exists $seen $key]} {
        error "macros.tcl: [$inst getName] maps to $key, which has no place or is taken"
    }
    dict set seen $key 1
    lassign $::floorplan($key) x y orientation
    if {[$inst getPlacementStatus] ne "FIRM"} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
    incr placed
}

set expected [llength [array names ::floorplan -regexp {^(bank|fifo|place),}]]
if {$placed != $expected} {
    error "macros.tcl: placed $placed macros, the floorplan has $expected"
}
puts "macros.tcl: placed $placed macros"
