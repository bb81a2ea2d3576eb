# Constraints of one routed level in one sign-off mode, resolved and written out as plain SDC

foreach lib $::env(MODE_SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODE_SDC_NETLIST)
link_design $::env(MODE_SDC_TOP)
read_spef $::env(MODE_SDC_SPEF)

# The port budgets count from the register nearest the mean clock arrival, which
# the constraints pick only once the tree and the extracted wires are loaded, as
# the sign-off timing does. The written file names that register as a reference pin.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE_SDC_MODE)
read_sdc $::env(MODE_SDC_SOURCE)

write_sdc -no_timestamp -digits 3 $::env(MODE_SDC_OUT)

# mean clock arrival at the level's registers, for the clock tree of the level above
set arrivals [open $::env(MODE_SDC_ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals [join [list $::env(MODE_SDC_TOP) $::env(MODE_SDC_MODE) $::env(MODE_SDC_CORNER) $name \
        [format %.1f [get_property $clock period]] [format %.1f [mean_clock_arrival $name]]] ,]
}
close $arrivals
puts "mode_sdc: $::env(MODE_SDC_TOP) $::env(MODE_SDC_MODE) written to $::env(MODE_SDC_OUT)"
