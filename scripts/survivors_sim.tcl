#!/usr/bin/env tclsh

package require json

# ARGUMENTS
# The RTL, the testbench and its runs come from design.json. --replace swaps one RTL file
# for a copy, and --only keeps the runs whose name contains the given text.
set usage "usage: survivors_sim.tcl --design JSON --models \"FILE...\" --checks \"FILE...\"\
 --out DIR ?--replace RTL=COPY? ?--only TEXT?"
set options [dict create --replace {} --only {}]
foreach {name value} $argv {
    if {$name ni {--design --models --checks --out --replace --only}} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
foreach required {--design --models --checks --out} {
    if {![dict exists $options $required]} {
        puts stderr $usage
        exit 2
    }
}
if {![info exists env(SIMULATE_RTL)]} {
    puts stderr "survivors: SIMULATE_RTL is not set (tools/checks.mk)"
    exit 2
}
set out [dict get $options --out]
file mkdir $out

set channel [open [dict get $options --design] r]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set top [dict get $bench top]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# SOURCES
set rtl [dict get $design files]
foreach replacement [dict get $options --replace] {
    lassign [split $replacement =] original copy
    set index [lsearch -exact $rtl $original]
    if {$index < 0} {
        puts "survivors: $original is not an RTL file of the design"
        exit 1
    }
    lset rtl $index $copy
}
set sources [concat [dict get $options --models] $rtl [dict get $bench files] [dict get $options --checks]]

set file_list [file join $out files.f]
set channel [open $file_list w]
foreach path $sources {
    if {![file readable $path]} {
        puts "survivors: cannot read $path"
        exit 1
    }
    puts $channel [file normalize $path]
}
close $channel

# RUNS
set runs {}
foreach plusargs [dict get $bench plusargs] {
    set name [string map {+ "" " " ,} $plusargs]
    set only [dict get $options --only]
    if {$only eq "" || [string first $only $name] >= 0} {
        lappend runs $name $plusargs
    }
}
if {[llength $runs] == 0} {
    puts "survivors: no run of the testbench matches '[dict get $options --only]'"
    exit 1
}

# Each of the top's banks carries one instance of each check
set banks 8
set rows {}
set failed 0
foreach {name plusargs} $runs {
    set log [file join $out [string map {= _ , _} $name].log]
    set command [string map [list {{files}} $file_list {{top}} $top] $env(SIMULATE_RTL)]
    set status [catch {exec -ignorestderr sh -c "$command $plusargs +period_ns=$period > $log 2>&1"}]
    set exit_code [expr {$status ? [lindex $::errorCode 2] : 0}]
    if {$exit_code eq ""} {
        set exit_code 1
    }

    # Every bank prints one line of each check at the end, and any failure is an $error
    set bench_pass 0
    set tree_reads 0
    set later_reads 0
    set lru_lines 0
    set compares 0
    set snoop_compares 0
    set windows 0
    set array_lines 0
    set assertion_failures 0
    set channel [open $log r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^survivors: lru \S+ tree reads (\d+) after a core reset (\d+)$} $line -> count later]} {
            incr tree_reads $count
            incr later_reads $later
            incr lru_lines
        } elseif {[regexp {^survivors: arrays \S+ fetch compares (\d+) lent snoop compares (\d+) windows (\d+)$} \
                       $line -> fetch lent returned]} {
            incr compares $fetch
            incr snoop_compares $lent
            incr windows $returned
            incr array_lines
        } elseif {[string first "survivors: " $line] >= 0} {
            incr assertion_failures
        } elseif {[string match "BENCH FAIL*" $line]} {
            set bench_pass -1
        } elseif {$line eq "BENCH PASS" && $bench_pass == 0} {
            set bench_pass 1
        }
    }
    close $channel

    set verdict pass
    if {$exit_code != 0 || $assertion_failures > 0} {
        set verdict fail
    } elseif {$lru_lines != $banks || $array_lines != $banks} {
        set verdict "no result"
    } elseif {$bench_pass != 1} {
        set verdict "no BENCH PASS"
    }
    if {$verdict ne "pass"} {
        incr failed
    }
    lappend rows [list $name $exit_code $assertion_failures $tree_reads $later_reads $compares $snoop_compares $windows $verdict]
}

# RESULTS
puts "survivors: [llength $rows] runs of $top in the four-state simulator, logs in $out"
set format "%-20s %4s %8s %10s %16s %14s %13s %8s  %s"
puts [format $format run exit failures "tree reads" "after core reset" "fetch compares" "lent compares" windows verdict]
foreach row $rows {
    puts [format $format {*}$row]
}
if {$failed} {
    puts "survivors: FAIL, $failed of [llength $rows] runs"
    exit 1
}
puts "survivors: PASS, tree and macro reads hold in [llength $rows] runs"
