source [file join [file dirname [info script]] common.tcl]
read_checkpoint 5_2_route

# TIMING ECO ON THE ROUTED DATABASE
# The routed layout is extracted the way sign-off extracts it: the kit's cut resistances
# (those of the platform's RC settings), the rules file's first model, couplings under
# 0.1 fF grounded. Timing is repaired on those parasitics, the touched nets are routed again
# and the result is extracted once more; a round that loses is taken back. Setup keeps 5 ps
# and hold the level's margin, since sign-off times one corner a session and this session
# holds both.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set extraction [list -ext_model_file [file join $platform rcx_patterns.rules] -coupling_threshold 0.1]

proc report_extracted {label} {
    extract_parasitics {*}$::extraction
    set spef [file join $::results_dir 5_3_eco_$label.spef]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

report_extracted before

set hold_margin [dict get {icache_bank 10 icache 15} $level]
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin -extract_args $extraction \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]

report_extracted after
file delete [file join $results_dir 5_3_eco_before.spef] [file join $results_dir 5_3_eco_after.spef]

write_checkpoint 5_3_eco
