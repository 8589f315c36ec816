source [file join [file dirname [info script]] common.tcl]
read_checkpoint 3_place
set block [ord::get_db_block]

# CLOCK TREE
# Each level builds its own tree and reads the SDC again once it is built
source [file join [file dirname [info script]] $level clock_tree.tcl]

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# scan_en's case analysis is lifted for the slew and load repair, as at placement: its buffer
# tree was sized on placement's wire estimates and came out of routing 80 ps over the slew limit
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $placed_hold_margin -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_checkpoint 4_cts
