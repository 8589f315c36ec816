source [file join [file dirname [info script]] common.tcl]
read_checkpoint 4_cts

# GLOBAL ROUTE
# A quarter of every signal layer is held back for the detailed router, as in the trial route
# after placement
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -verbose -congestion_report_file [file join $reports_dir 5_1_congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired again in the bank only. At the top, the router's repair_design
# buffered 9,000 nets over the banks that broke no limit (see tools/README.rst).
global_route -start_incremental
if {$level eq "icache_bank"} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_design
    set_case_analysis 0 $scan_enable
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $placed_hold_margin -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $reports_dir 5_1_congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair
check_antennas

write_checkpoint 5_1_grt
