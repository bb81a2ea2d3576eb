# Write a level's netlist from one stage's database, with its parasitics:
# estimated from the placement, or extracted once the level is routed
read_db $::env(STAGE_ODB)
write_verilog $::env(NETLIST)

foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/scripts/parasitics.tcl
if {$::env(LEVEL_ROUTED)} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(LEVEL_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
}
