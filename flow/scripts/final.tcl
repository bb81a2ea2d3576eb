# Finished database, DEF, netlist and one SPEF a corner
source $::env(FLOW_SCRIPTS)/load_stage.tcl
load_stage 5_3_fillcell.odb
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# The kit's extraction rules hold one model, so every corner's SPEF carries the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
