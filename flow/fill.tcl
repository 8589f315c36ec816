source [file join [file dirname [info script]] common.tcl]
read_checkpoint $::env(ROUTED_CHECKPOINT)

# FILL
# Plain fillers only: decap cells carry M1 shapes that can break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_checkpoint 6_1_fill
