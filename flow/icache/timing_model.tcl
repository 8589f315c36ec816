source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
# The banks are macros, timed by their Liberty view of the same corner
read_physical_libraries
read_libraries
read_def [file join $results_dir 6_final.def]

# CONSTRAINTS
# Without set_driving_cell, as for the bank: the driver's delay on the clock ports would go
# into every arc
set channel [open $::env(SDC_FILE) r]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set corner $::env(MODEL_CORNER)
set model_sdc [file join $results_dir icache_model_$corner.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_spef [file join $results_dir icache_$corner.spef]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $model_sdc

# VIEW
write_timing_model -library_name icache_$corner -cell_name icache \
    [file join $results_dir icache_$corner.lib]
