# Top after global placement: the partitions' steps, then the crossing nets
source $::env(FLOW_SCRIPTS)/post_global_place.tcl
source $::env(FLOW_SCRIPTS)/top_crossing_nets.tcl
