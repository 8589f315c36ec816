source [file join [file dirname [info script]] common.tcl]
read_checkpoint 2_4_pdn

# GLOBAL PLACEMENT
# Routability-driven as well, for the SRAM pins along the bank's channels
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_1_global_place
