# Quadrant grid for routing on M6: the partition grid, and M6 straps where the top lays its own
source $::env(FLOW_SCRIPTS)/pdn_partition.tcl

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M5 M6}
