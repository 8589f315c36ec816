#!/usr/bin/env tclsh

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below
set work [file normalize $env(EQUIV_DIR)]
file delete -force $work
file mkdir [file join $work in]
set inputs [file join $work in]

# REFERENCE
# The RTL as word-level cells, with the macros and hardened blocks as boxes
set top $env(EQUIV_TOP)
set libs $env(EQUIV_LIBS)
set macro_libs $env(EQUIV_MACRO_LIBS)
set scan_outputs $env(EQUIV_SCAN_OUTPUTS)
set command [list $env(GATESYN) ref --top $top -o [file join $inputs ref.v] \
    --findings [file join $inputs ref.findings]]
foreach lib [concat $libs $macro_libs] {
    lappend command --lib $lib
}
foreach box $env(EQUIV_BLACKBOXES) {
    lappend command --blackbox $box
}
foreach port $scan_outputs {
    lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$env(EQUIV_RTL) 2>@stderr} result]} {
    puts stderr "equiv: reference of $top failed"
    exit 1
}

# CANDIDATE
# Scan outputs leave the comparison because the chains are stitched after synthesis. In the
# netlist's copy each one leaves the module header and becomes a plain wire.
proc drop_output {text port} {
    set start [string first "(" $text [string first "module " $text]]
    set end [string first ");" $text $start]
    set names [lmap name [split [string range $text $start+1 $end-1] ,] { string trim $name }]
    set kept [lsearch -all -inline -not -exact $names $port]
    if {[llength $kept] == [llength $names]} {
        return $text
    }
    set header "([join $kept {, }]"
    set text [string replace $text $start $end-1 $header]
    regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text
    return $text
}

set channel [open $env(EQUIV_NETLIST) r]
set text [read $channel]
close $channel
foreach port $scan_outputs {
    set text [drop_output $text $port]
}
set channel [open [file join $inputs synth.v] w]
puts -nonewline $channel $text
close $channel

set stages $env(EQUIV_STAGES)
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages [file join $inputs stages]
}

# JOB
# Values that the RTL leaves open may take any value in the netlist
set channel [open [file join $inputs ref.findings] r]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
    set golden_x dont_care
}

set clocks $env(EQUIV_CLOCKS)
set quoted [lmap clock $clocks { format '%s' $clock }]
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/synth.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join [lmap lib [concat $libs $macro_libs] { format '%s' $lib }] {, }]\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \[[join $quoted {, }]\]" \
    "constants: {scan_en: 0}" \
    "report_json: 'report.json'" \
    "log_file: 'equiv.log'" \
    "threads: $env(EQUIV_THREADS)" \
    "budget_wall_s: $env(EQUIV_BUDGET_S)"]
if {[llength $clocks] > 1} {
    # Both clocks come from one source with aligned edges, so their crossings are left to timing
    lappend job "control_rule: off"
}
if {[file isdirectory [file join $inputs stages]]} {
    lappend job "hints: \['in/stages'\]"
}
set channel [open [file join $work job.yaml] w]
puts $channel [join $job \n]
close $channel

# CHECK
# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
cd $work
set status [catch {exec $env(EQCHECK) --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equiv: $top is not proved equal to its RTL (exit $code)"
    exit 1
}
puts "equiv: $top proved equal to its RTL"
