source [file join [file dirname [info script]] common.tcl]
read_checkpoint 6_1_fill

# FINAL DATABASE
write_checkpoint 6_final
write_verilog [file join $results_dir 6_final.v]
