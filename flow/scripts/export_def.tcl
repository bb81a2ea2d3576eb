# Write a stage's database and DEF into the level's build folder
read_db $::env(STAGE_ODB)
write_db $::env(OUT_PREFIX).odb
write_def $::env(OUT_PREFIX).def
