# The flow's wire values, for timing a level's database as the flow does
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/scripts/parasitics.tcl
