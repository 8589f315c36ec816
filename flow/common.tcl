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

# LIBRARIES
# Standard cells come first, since the first Liberty file sets the units of the SDC
proc read_libraries {} {
    foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $library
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
}

# The SDC reads its mode from SIGNOFF_MODE; layout is done in functional mode
proc read_constraints {} {
    set ::SIGNOFF_MODE func
    read_sdc $::env(SDC_FILE)
    source [file join $::platform setRC.tcl]

    # The platform gives M8 and M9 no resistance; these are the extraction rules' values
    if {$::level eq "icache"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
    }
}

# CHECKPOINTS
proc read_checkpoint {name} {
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
