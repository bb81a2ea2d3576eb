# Netlist of a routed database, without fill, taps or other cells that have no function
read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
