source [file join [file dirname [info script]] .. common.tcl]
read_checkpoint 2_3_tapcell

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 up to the die edge. The straps are the bank's supply pins,
# which the top reaches from above, so the bank uses no layer over M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The SRAMs' supply rails run across them on M4, under the M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE -cells {fakeram7_64x256 fakeram7_64x28} \
    -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 2_4_pdn
