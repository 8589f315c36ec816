source [file join [file dirname [info script]] .. common.tcl]
read_checkpoint 6_final

# ABSTRACT
# Every layer up to M7 is closed. The M8 and M9 straps are the VDD and VSS pins that the chip's
# grid lands on, so the obstructions that the writer lays over those layers are taken out again.
set abstract [file join $results_dir icache.lef]
write_abstract_lef -bloat_occupied_layers $abstract.full

set open_layers {V7 M8 V8 M9 V9 Pad}
set channel [open $abstract.full r]
set lines [split [read $channel] \n]
close $channel
set kept {}
set inside 0
set dropping 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set inside 1
    } elseif {$inside && [lindex $words 0] eq "END"} {
        set inside 0
        set dropping 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
        set dropping [expr {[lindex $words 1] in $open_layers}]
    }
    if {!$dropping} {
        lappend kept $line
    }
}
set channel [open $abstract w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $abstract.full
