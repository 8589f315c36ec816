source [file join [file dirname [info script]] common.tcl]
read_checkpoint 5_2_route
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED DATABASE
# The routed layout is extracted the way sign-off extracts it: the kit's cut resistances
# (those of the platform's RC settings), the rules file's first model, couplings under
# 0.1 fF grounded. Timing is repaired on those parasitics, the moved and new cells are
# legalized, the nets that they touch lose their wires and are routed again. Setup keeps
# 5 ps and hold the level's margin, since sign-off times one corner a session and this
# session holds both.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set extraction [list -ext_model_file [file join $platform rcx_patterns.rules] -coupling_threshold 0.1]
set spef [file join $results_dir 5_3_eco.spef]

proc extract_and_report {label} {
    extract_parasitics {*}$::extraction
    write_spef $::spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::spef
    }
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

extract_and_report "before the repair"

# Cells as they stand, to find what the repair adds, resizes or moves
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set before [cell_states]

# REPAIR
set hold_margin [dict get {icache_bank 10 icache 15} $level]
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
detailed_placement
check_placement

# Every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc [file join $reports_dir 5_3_eco_drc.rpt] -verbose 1

extract_and_report "after the repair"
file delete $spef

write_checkpoint 5_3_eco
