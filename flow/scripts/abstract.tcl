# Abstract of a placed partition or of the routed top: LEF, and the timing view of one corner

set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $suffix]
    }
}
foreach macro $::env(VIEW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# The top's views come from its final DEF, with the partitions' own views as its macros.
if {[info exists ::env(STAGE_DEF)]} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(STAGE_DEF)
    set routed 1
} else {
    read_db $::env(STAGE_ODB)
    set routed [expr {[file rootname [file tail $::env(STAGE_ODB)]] ne "3_place"}]
}
if {$routed} {
    set ::clock_tree_built 1
}

# The view must not carry the driving cell of the block's own SDC, or every arc
# gains that cell's delay at the top.
set sdc [open $::env(LEVEL_SDC)]
set text [read $sdc]
close $sdc
set filtered [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_view.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $filtered $line
    }
}
close $filtered
read_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_view.sdc

source $::env(FLOW_SCRIPTS)/parasitics.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
    set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The blockages reach 23 nm past the north and south edges, which shuts in
    # every pin on those edges at the top, so they are cut back to the outline.
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die xMax]) / $units}]
    set height [expr {double([$die yMax]) / $units}]
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set inside 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
            set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
                [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        }
        lappend clipped $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $clipped \n]
    close $file
}
