source [file join [file dirname [info script]] common.tcl]
read_checkpoint 3_place
estimate_parasitics -placement

# TIMING AT SS
# Ideal clocks before the tree, the SDC's 5% derates and 35 ps of setup uncertainty
set timing [file join $reports_dir 3_place_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} \
    -digits 1 > $timing
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > [file join $reports_dir 3_place_endpoints.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > [file join $reports_dir 3_place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports_dir 3_place_electrical.rpt]

write_summary 3_place

# ROUTABILITY
# A trial global route with the kit's usual 25% of each layer held back; its congestion
# table and the overflow lines of the log go into the run record
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports_dir 3_place_congestion.rpt]
