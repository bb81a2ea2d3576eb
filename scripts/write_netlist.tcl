# Write a level's netlist from one stage's database
read_db $::env(STAGE_ODB)
write_verilog $::env(NETLIST)
