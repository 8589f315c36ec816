source [file join [file dirname [info script]] common.tcl]
read_checkpoint 6_final

# PARASITICS
# OpenROAD's extraction of the final DEF, the one that the views are written from. ASAP7 has
# a single set of rules, so both corners read the same file.
foreach corner {ss ff} {
    read_spef -corner $corner [file join $results_dir 6_final.spef]
}

# TIMING AT SS AND FF
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 10 \
        -fields {slew cap fanout input_pins} -digits 1 \
        > [file join $reports_dir 6_final_timing_$corner.rpt]
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
        > [file join $reports_dir 6_final_hold_$corner.rpt]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports_dir 6_final_electrical.rpt]
report_clock_skew > [file join $reports_dir 6_final_clock.rpt]
report_clock_latency >> [file join $reports_dir 6_final_clock.rpt]

write_summary 6_final
