# Top grid: rails and M5 in the channels, M6 and M7 over everything, supply pins on M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit's deck wants V6 cuts further apart than pdngen's default arrays.
set v6_pitch {0.34 0.08}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# Partitions: their M5 supply pins meet the core grid's M6 straps, which run
# over them. A macro grid of its own laid a second set of M6 and M7 straps off
# the core's pitch beside each partition, whose V6 arrays broke cut spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {smrf_quad smrf_sfu} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
