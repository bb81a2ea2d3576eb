# Top before global placement: port registers at their pins, clock roots in the top region
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOORPLAN_TCL)

# The root clock gates stand side by side at the foot of the top region, where
# the core clock meets the five branches; the tree is built from there.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::floorplan(top_region) region_x0 region_y0 region_x1 region_y1
set target_x [expr {round(($region_x0 + $region_x1) / 2 * $units)}]
set target_y [expr {round(($region_y0 + 3.0) * $units)}]

set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CLOCK_ROOT_PATTERN) [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend roots $inst
    }
}
if {[llength $roots] == 0} {
    error "top_pre_place.tcl: no clock root matches $::env(CLOCK_ROOT_PATTERN)"
}
set row ""
foreach candidate [[ord::get_db_block] getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $target_x && [$box xMax] >= $target_x && [$box yMin] >= $target_y
        && ($row eq "" || [$box yMin] < [[$row getBBox] yMin])} {
        set row $candidate
    }
}
if {$row eq ""} {
    error "top_pre_place.tcl: no row in the top region"
}
set box [$row getBBox]
set x [expr {[$box xMin] + (($target_x - [$box xMin]) / 54) * 54}]
foreach inst [lsort $roots] {
    set width [[$inst getMaster] getWidth]
    set spot [free_x [$box yMin] $x $width 1 [$box xMin] [$box xMax]]
    if {$spot eq ""} {
        error "top_pre_place.tcl: no room for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $spot [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$spot + $width + 54}]
}
puts "top_pre_place.tcl: [llength $roots] clock roots at the foot of the top region"
