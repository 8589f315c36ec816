source [file join [file dirname [info script]] common.tcl]

# DESIGN
# The routed database before the ECO, or the final one for the views
set checkpoint $::env(CHECKPOINT)
read_physical_libraries
read_def [file join $results_dir $checkpoint.def]

# EXTRACTION
# As sign-off extracts: the kit's cut resistances (those of the platform's RC settings) and
# the rules file's first model
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $results_dir $checkpoint.spef]
