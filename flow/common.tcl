# SETTINGS FROM MAKE
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set reports_dir [file join $results_dir reports]
file mkdir $results_dir $reports_dir

# ROUTING LAYERS
# M1 carries the cells' pins and rails only. The bank stops at M5, under the top's wires, and
# the top keeps M8 and M9 for its supply grid.
set top_signal_layer [dict get {icache_bank M5 icache M7} $level]

proc set_layers {} {
    set_routing_layers -signal M2-$::top_signal_layer -clock M4-$::top_signal_layer
}

# HOLD MARGIN OF THE PLACED REPAIRS
# The tree and global route repair hold at both corners with margin for the SRAM inputs and
# for the top's flat timing, which reads a block's hold a few picoseconds worse than the
# block alone. The top keeps 15 ps: its timing ECO repairs hold again on the routed
# parasitics as sign-off extracts them. The 35 ps it had before stood in for the router's
# own extraction, and cost about 1,000 hold buffers and 18 ps of setup at the input ports
# (see the routing record).
set placed_hold_margin [dict get {icache_bank 12 icache 15} $level]

# LIBRARIES
# Standard cells come first, since the first Liberty file sets the units of the SDC. From the
# clock tree on, the fast corner is loaded beside the slow one, so that hold is repaired at both.
proc read_libraries {} {
    if {![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq ""} {
        foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
            read_liberty $library
        }
        return
    }
    define_corners ss ff
    foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner ss $library
    }
    foreach library [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
        read_liberty -corner ff $library
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
        read_lef $lef
    }
}

proc read_dont_use {} {
    set channel [open $::env(DONT_USE_FILE) r]
    set cells [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {![llength $cells]} {
        error "empty dont-use list $::env(DONT_USE_FILE)"
    }
    set_dont_use $cells

    # The top's repairs buffer wires of up to a millimetre and took SLVT buffers for them until
    # 44% of its cells were SLVT, over the 35% allowed. Its buffers and inverters are LVT and RVT.
    if {$::level eq "icache"} {
        set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    }
}

# The SDC reads its mode from SIGNOFF_MODE; layout is done in functional mode. Once the
# tree is built, the port budgets count from the registers' mean clock arrival.
proc read_constraints {} {
    set ::SIGNOFF_MODE func
    read_sdc $::env(SDC_FILE)
    source [file join $::platform setRC.tcl]

    # The platform estimates clock wires at 51 ohm/um, the tree is routed on M5 at 19
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer M5
    }

    # The platform gives M8 and M9 no resistance; these are the extraction rules' values
    if {$::level eq "icache"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
    }
}

# CHECKPOINTS
# Every checkpoint from the clock tree on has propagated clocks
proc read_checkpoint {name} {
    set ::clock_tree_built [string match {[4-6]_*} $name]
    read_libraries
    read_db [file join $::results_dir $name.odb]
    read_constraints
    read_dont_use
    set_layers
}

proc write_checkpoint {name} {
    write_db [file join $::results_dir $name.odb]
    write_def [file join $::results_dir $name.def]
}

# SUMMARY
# One line a figure, which the run table takes up. Cell area counts the taps, cell counts
# and flavours do not, and neither counts fillers.
proc write_summary {stage} {
    set block [ord::get_db_block]
    set core [[$block getCoreArea] area]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set taps 0
    set flavours [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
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
    set summary [open [file join $::reports_dir ${stage}_summary.txt] w]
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
}
