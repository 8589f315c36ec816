source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
read_physical_libraries
read_libraries
read_def [file join $results_dir 6_final.def]

# CONSTRAINTS
# The SDC is read without its set_driving_cell lines: the model would add the driver's delay
# into every arc from the clock pin, and the top would see hold 23 ps too kindly
set channel [open $::env(SDC_FILE) r]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set corner $::env(MODEL_CORNER)
set model_sdc [file join $results_dir icache_bank_model_$corner.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef [file join $results_dir icache_bank_$corner.spef]

# VIEW
# The corner is that of the Liberty read. Clocks are propagated, so the arcs and the clock
# pin's tree delays hold the routed tree.
write_timing_model -library_name icache_bank_$corner -cell_name icache_bank \
    [file join $results_dir icache_bank_$corner.lib]

# CLOCK LATENCY
# The registers' mean late clock arrival behind the clk pin, without derates, which the top's
# tree balances its own registers against
unset_timing_derate
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
    error "no clock arrival at the bank's registers"
}
set channel [open [file join $results_dir icache_bank_$corner.latency] w]
puts $channel [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $channel
