#!/usr/bin/env tclsh

# ARGUMENTS
set usage "usage: scan_shift.tcl --level icache_bank|icache --netlist V --chains RPT --cells DIR\
 --macros \"SV...\" --testbench SV --out DIR \[--bank-netlist V --bank-chains RPT\]"
set options [dict create --bank-netlist "" --bank-chains ""]
foreach {name value} $argv {
    if {$name ni {--level --netlist --chains --cells --macros --testbench --out --bank-netlist --bank-chains}} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
foreach required {--level --netlist --chains --cells --macros --testbench --out} {
    if {![dict exists $options $required]} {
        puts stderr $usage
        exit 2
    }
}
if {![info exists env(SIMULATE_GATES)]} {
    puts stderr "scan_shift: SIMULATE_GATES is not set (tools/checks.mk)"
    exit 2
}
set level [dict get $options --level]
if {$level ni {icache_bank icache}} {
    puts stderr $usage
    exit 2
}
set top [expr {$level eq "icache"}]
set out [dict get $options --out]
file mkdir $out

proc fail {message} {
    puts stderr "scan_shift: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# CELL MODELS
# The kit models the RVT flavour only. The LVT and SLVT cells have the same function, so
# their models are copies under the other suffixes, and the UDPs are written once.
set cells_dir [dict get $options --cells]
set sources [lsort [glob -nocomplain -directory $cells_dir asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] == 0} {
    fail "no cell models in $cells_dir"
}
set primitives ""
set modules ""
foreach source $sources {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    foreach block [regexp -all -inline {(?w)^primitive .*?^endprimitive\n} $text] {
        regexp {^primitive\s+(\w+)} $block -> name
        if {![info exists written($name)]} {
            append primitives $block
            set written($name) 1
        }
    }
    regsub -all {(?w)^primitive .*?^endprimitive\n} $text {} text
    append modules $text
}
set model_files [file join $out cells_primitives.v]
set channel [open $model_files w]
puts -nonewline $channel $primitives
close $channel
foreach suffix {R L SL} {
    set path [file join $out cells_$suffix.v]
    set channel [open $path w]
    puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $modules "_ASAP7_75t_$suffix"]
    close $channel
    lappend model_files $path
}

# NETLISTS
# Fill, tap and decap cells have no function and make up most instances of a final
# netlist, so they are dropped from the copy that is simulated. The scan flops are counted
# on the way.
proc functional_copy {netlist copy} {
    need $netlist
    set physical {^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s+\S+\s*\(\s*\)\s*;\s*$}
    set input [open $netlist r]
    set output [open $copy w]
    set flops 0
    while {[gets $input line] >= 0} {
        if {[regexp $physical $line]} {
            continue
        }
        if {[regexp {^\s*SDFH} $line]} {
            incr flops
        }
        puts $output $line
    }
    close $input
    close $output
    return $flops
}

set netlists {}
if {$top} {
    set bank_netlist [dict get $options --bank-netlist]
    if {$bank_netlist eq "" || [dict get $options --bank-chains] eq ""} {
        fail "the top needs --bank-netlist and --bank-chains"
    }
    set bank_flops [functional_copy $bank_netlist [file join $out bank.v]]
    lappend netlists [file join $out bank.v]
}
set level_flops [functional_copy [dict get $options --netlist] [file join $out netlist.v]]
lappend netlists [file join $out netlist.v]

# EXPECTED CHAINS
# The flow's chain report gives each chain's flops. Every SDFH passes its data on from QN,
# so a chain of n flops inverts when n is odd.
proc read_chains {report} {
    need $report
    set chains [dict create]
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> bit clock flops]} {
            dict set chains $bit [list $clock $flops]
        }
    }
    close $channel
    if {[dict size $chains] == 0} {
        fail "no chain in $report"
    }
    return $chains
}

# Every scan flop of a netlist must sit on one of its level's chains
proc chained_flops {chains} {
    set total 0
    dict for {bit chain} $chains {
        incr total [lindex $chain 1]
    }
    return $total
}

set expected [dict create]
set unchained {}
if {$top} {
    set bank_chains [read_chains [dict get $options --bank-chains]]
    if {[chained_flops $bank_chains] != $bank_flops} {
        lappend unchained "bank netlist has $bank_flops scan flops, its chains [chained_flops $bank_chains]"
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        dict for {bit chain} $bank_chains {
            lassign $chain clock flops
            dict set expected [expr {4 * $bank + $bit}] [list "u_bank$bank $clock" $flops]
        }
    }
}
set level_chains [read_chains [dict get $options --chains]]
if {[chained_flops $level_chains] != $level_flops} {
    lappend unchained "netlist has $level_flops scan flops, its chains [chained_flops $level_chains]"
}
dict for {bit chain} $level_chains {
    dict set expected $bit $chain
}

# SIMULATION
set testbench [dict get $options --testbench]
need $testbench
set level_header [file join $out level.svh]
set channel [open $level_header w]
if {$top} {
    puts $channel "`define SCAN_LEVEL_TOP"
}
close $channel

set file_list [file join $out files.f]
set channel [open $file_list w]
foreach path [concat $model_files [dict get $options --macros] $netlists $level_header $testbench] {
    need $path
    puts $channel [file normalize $path]
}
close $channel

set command [string map [list {{files}} $file_list {{top}} scan_shift_tb] $env(SIMULATE_GATES)]
set log [file join $out simulation.log]
set status [catch {exec -ignorestderr sh -c "$command > $log 2>&1"} result]
set exit_code [expr {$status ? [lindex $::errorCode 2] : 0}]
if {$exit_code eq ""} {
    set exit_code 1
}

# RESULTS
set measured [dict create]
set channel [open $log r]
while {[gets $channel line] >= 0} {
    if {[regexp {^scan chain (\d+) length (\d+) inverted ([01])} $line -> bit length inverted]} {
        dict set measured $bit [list $length $inverted]
    } elseif {[regexp {^scan chain (\d+) broken first_known (-?\d+)} $line -> bit first_known]} {
        dict set measured $bit [list broken $first_known]
    }
}
close $channel

puts "scan shift of $level: [dict get $options --netlist]"
puts [format "%-6s %-18s %7s %9s %9s %9s  %s" chain clock flops length inverted expected result]
set failed 0
foreach bit [lsort -integer [dict keys $expected]] {
    lassign [dict get $expected $bit] clock flops
    set expected_inversion [expr {$flops % 2}]
    set length -
    set inverted -
    if {![dict exists $measured $bit]} {
        set result "no result"
    } elseif {[lindex [dict get $measured $bit] 0] eq "broken"} {
        set first_known [lindex [dict get $measured $bit] 1]
        set result [expr {$first_known < 0 ? "broken, output never known" \
                              : "broken, output known from cycle $first_known"}]
    } else {
        lassign [dict get $measured $bit] length inverted
        if {$length != $flops} {
            set result "wrong length"
        } elseif {$inverted != $expected_inversion} {
            set result "wrong inversion"
        } else {
            set result pass
        }
    }
    if {$result ne "pass"} {
        incr failed
    }
    puts [format "%-6s %-18s %7d %9s %9s %9s  %s" $bit $clock $flops $length $inverted \
              "$flops/$expected_inversion" $result]
}
foreach bit [dict keys $measured] {
    if {![dict exists $expected $bit]} {
        puts "chain $bit was measured but is not in the flow's report"
        incr failed
    }
}

foreach message $unchained {
    puts $message
    incr failed
}

if {$exit_code != 0} {
    puts "simulation exited with $exit_code, log in $log"
    exit 1
}
if {$failed} {
    puts "scan shift of $level: FAIL, $failed of [dict size $expected] chains"
    exit 1
}
puts "scan shift of $level: PASS, [dict size $expected] chains, $level_flops scan flops in the netlist"
