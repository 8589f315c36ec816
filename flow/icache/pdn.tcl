source [file join [file dirname [info script]] .. common.tcl]
read_checkpoint 2_3_tapcell

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the spine and channels. M8 and M9 carry the
# block's supply over the banks, so that each rail has an M9 strap under every bump site of
# its 43.2 um grid. The signal layers M6 and M7 stay free. The M8 straps are 0.6 um wide: the
# stacks from M5 leave M6 landing shapes as tall as the M8 strap, and M6 allows 0.64 um across
# its direction (M6.W.2). Each bank's current comes up through the stacks on its M5 pins, so
# the narrow straps stand close: the static drop at the banks was 3.69% with a pitch of
# 10.8 um for each rail, 2.59% with 5.4 um and 1.54% with 2.7 um (VDD, limit 2.5%).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 pass M6 and M7, whose cuts the kit's V6 rule wants further apart
# than pdngen puts them, and so do the M8 to M9 cuts. Under a 0.6 um strap pdngen gives V7
# eight rows and V6 seven, which leaves the outer V7 cuts without M7 around them
# (V7.M7.EN.1), so every array of the stack keeps to seven rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Each bank's M5 straps are its supply pins, which the top's M8 straps reach by the same stacks
define_pdn_grid -name banks -macro -voltage_domains CORE -cells icache_bank -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 2_4_pdn
