source [file join [file dirname [info script]] .. common.tcl]
read_checkpoint 6_final

# ABSTRACT
# Every layer that the bank uses is closed, up to its M5 straps, which stay as the supply
# pins that the top's grid reaches from above
write_abstract_lef -bloat_occupied_layers [file join $results_dir icache_bank.lef]
