# A clock slew limit, which the targets check does not measure yet
set_max_transition 60 -clock_path [all_clocks]
