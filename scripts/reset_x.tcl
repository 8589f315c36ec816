#!/usr/bin/env tclsh

# ARGUMENTS
# The sources are the top's RTL with the SRAM models, or cell models and netlists, in
# the order the simulator should read them.
set usage "usage: reset_x.tcl --view rtl|netlist --sources \"FILE...\" --testbench SV --out DIR"
set options [dict create]
foreach {name value} $argv {
    if {$name ni {--view --sources --testbench --out}} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
foreach required {--view --sources --testbench --out} {
    if {![dict exists $options $required]} {
        puts stderr $usage
        exit 2
    }
}
set view [dict get $options --view]
set variable [dict get {rtl SIMULATE_RTL netlist SIMULATE_GATES} $view]
if {![info exists env($variable)]} {
    puts stderr "reset_x: $variable is not set (tools/checks.mk)"
    exit 2
}
set out [dict get $options --out]
file mkdir $out

# SIMULATION
set file_list [file join $out files.f]
set channel [open $file_list w]
foreach path [concat [dict get $options --sources] [dict get $options --testbench]] {
    if {![file readable $path]} {
        puts "reset_x: cannot read $path"
        exit 1
    }
    puts $channel [file normalize $path]
}
close $channel

set command [string map [list {{files}} $file_list {{top}} reset_x_tb] $env($variable)]
set log [file join $out simulation.log]
set status [catch {exec -ignorestderr sh -c "$command > $log 2>&1"} result]
set exit_code [expr {$status ? [lindex $::errorCode 2] : 0}]
if {$exit_code eq ""} {
    set exit_code 1
}

# RESULTS
set rows {}
set failed 0
set channel [open $log r]
while {[gets $channel line] >= 0} {
    if {[regexp {^reset control (\S+) first_known (-?\d+) unknown_after_reset (\d+)} $line -> \
             name first_known unknown]} {
        lappend rows [list $name control [expr {$first_known < 0 ? "never" : $first_known}] $unknown -]
        if {$unknown > 0} {
            incr failed
        }
    } elseif {[regexp {^reset field (\S+) valid_cycles (\d+) unknown_under_valid (\d+)} $line -> \
                   name valid_cycles unknown]} {
        lappend rows [list $name "under valid" - $unknown $valid_cycles]
        if {$unknown > 0 || $valid_cycles == 0} {
            incr failed
        }
    }
}
close $channel

puts "reset from X, $view: [llength [dict get $options --sources]] sources"
puts [format "%-20s %-12s %12s %16s %14s" output kind "known from" "unknown cycles" "valid cycles"]
foreach row $rows {
    puts [format "%-20s %-12s %12s %16s %14s" {*}$row]
}
if {[llength $rows] == 0} {
    puts "reset_x: no result in $log"
    exit 1
}
if {$exit_code != 0} {
    puts "simulation exited with $exit_code, log in $log"
    exit 1
}
if {$failed} {
    puts "reset_x: FAIL, $failed outputs unknown after reset"
    exit 1
}
puts "reset_x: PASS"
