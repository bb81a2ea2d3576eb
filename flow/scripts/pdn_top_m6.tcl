# Top grid for quadrants that route on M6: the top grid, with the quadrants joined from M7 to their M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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

# The quadrants block M6 and bring their own M6 straps as supply pins, which the
# M7 straps cross; the SFU column still ends at M5 under the top's M6 straps.
define_pdn_grid -name quadrants -voltage_domains CORE -macro -cells {smrf_quad} -halo {0 0 0 0}
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch $v6_pitch
define_pdn_grid -name column -voltage_domains CORE -macro -cells {smrf_sfu} -halo {0 0 0 0}
add_pdn_connect -grid column -layers {M5 M6}
