# Write a placed level's netlist and its parasitics estimated from the placement
read_db $::env(STAGE_ODB)
write_verilog $::env(NETLIST)

foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/scripts/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
