# Before global placement: port registers, then each lane's cells held to its lane column
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The labels come from scripts/cut_count.py --labels on the floorplan DEF. A
# lane's region is its column from the even bank's west edge to the odd bank's
# east edge, over its bank row and LANE_REGION_SHARE um of the band, so that
# the middle of the band and the edge strips stay free for the shared logic.
set share $::env(LANE_REGION_SHARE)
set bank_width [expr {$::floorplan(lane_pitch) - $::floorplan(channel)}]
set bank_width [expr {$bank_width / 2}]
set regions {}
for {set lane 0} {$lane < 8} {incr lane} {
    set x0 [lindex $::floorplan(bank,$lane,0) 0]
    set x1 [expr {[lindex $::floorplan(bank,$lane,1) 0] + $bank_width}]
    if {$lane < 4} {
        set y0 [expr {$::floorplan(band_top) - $share}]
        set y1 $::floorplan(height)
    } else {
        set y0 0
        set y1 [expr {$::floorplan(band_bottom) + $share}]
    }
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    dict set regions $lane [odb::dbGroup_create $region lane_$lane]
}

# Held cells (the port registers) keep their places and join no region.
set members 0
set missing 0
set labels [open $::env(LANE_REGIONS)]
while {[gets $labels line] >= 0} {
    lassign $line name lane
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        continue
    }
    [dict get $regions $lane] addInst $inst
    incr members
}
close $labels
puts "lane_regions.tcl: $members cells in 8 lane regions, $missing labelled cells not found"
