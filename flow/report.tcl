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

# SUMMARY
# One line a figure, which the run table takes up. Cell area counts the taps, cell counts
# and flavours do not.
set block [ord::get_db_block]
set core [[$block getCoreArea] area]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set flavours [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr flavours [dict get {L LVT R RVT SL SLVT} $flavour]
}
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open [file join $reports_dir 3_place_summary.txt] w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "core_um2 %.1f" [expr {$core / $units}]]
puts $summary [format "cell_um2 %.1f" [expr {$cell_area / $units}]]
puts $summary [format "macro_um2 %.1f" [expr {$macro_area / $units}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core}]]
puts $summary "cells $cells"
puts $summary "taps $taps"
dict for {flavour count} $flavours {
    puts $summary [format "%s_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
}
close $summary

# ROUTABILITY
# A trial global route with the kit's usual 25% of each layer held back; its congestion
# table and the overflow lines of the log go into the run record
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports_dir 3_place_congestion.rpt]
