# Load a stage's database with the level's constraints read against the built tree
source $::env(SCRIPTS_DIR)/load.tcl

proc load_stage {odb} {
    load_design $odb 4_cts.sdc
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
}

# Routed parasitics for every corner. The kit's rules hold one model, which
# every corner reads. EXTRACT_ARGS may let a layout with router markers be
# timed all the same.
proc extract_routed {prefix} {
    define_process_corner -ext_model_index 0 X
    set options [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
    write_spef $prefix.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $prefix.spef
    }
}

# The port budgets count from the register whose clock arrives nearest the mean,
# and read_sdc picks that register with the wires known at the time. load_stage
# reads the SDC before extraction, where the top's pick fell 20 to 30 ps early
# against the pick on extracted wires, which is the one that sign-off makes.
# With SDC_AFTER_EXTRACTION = 1 the SDC is read again on the extracted wires,
# and the parasitics after it, since a load set after them is timed wrongly.
proc read_sdc_on_wires {prefix} {
    if {![env_var_equals SDC_AFTER_EXTRACTION 1]} {
        return
    }
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $prefix.spef
    }
    puts "load_stage.tcl: the SDC read again on extracted wires"
}
