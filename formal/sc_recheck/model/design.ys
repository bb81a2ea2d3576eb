# running in sc_recheck/src/
read_slang smrf_pkg.sv quad_staging.sv staging_credits.sv --top staging_credits
hierarchy -top staging_credits
proc
chformal -remove t:$check a:src=staging_credits.sv* %d
prep -top staging_credits

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il
