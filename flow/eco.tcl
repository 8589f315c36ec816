source [file join [file dirname [info script]] common.tcl]
read_checkpoint 5_2_route
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED DATABASE
# Timing is repaired on the parasitics of the routed database as sign-off extracts them
# (flow/extract.tcl), the moved and new cells are legalized, and the nets that they touch
# lose their wires and are routed again. The router's own extraction read the long wires of
# the spine up to 33 ps faster than sign-off's. Setup keeps 20 ps and hold the level's margin,
# since sign-off times one corner a session and this session holds both: the port budgets'
# reference register is chosen over both corners here, and sign-off read the top's input
# ports 10 ps worse than this session did (itlb_ptag[5], +4.9 ps against +15.3 ps).
foreach corner {ss ff} {
    read_spef -corner $corner [file join $results_dir 5_2_route.spef]
}
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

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
repair_timing -setup -setup_margin 20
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

write_checkpoint 5_3_eco
