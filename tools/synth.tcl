set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells of the three flavours at SS come first, since the first file sets the units
set dont_use {}
set channel [open $env(SYNTH_DONT_USE) r]
foreach cell [split [read $channel] \n] {
    if {$cell ne ""} {
        lappend dont_use $cell
    }
}
close $channel
if {![llength $dont_use]} {
    error "empty dont-use list $env(SYNTH_DONT_USE)"
}
read_liberty -dont_use $dont_use {*}$env(SYNTH_LIBS)
if {$env(SYNTH_MACRO_LIBS) ne ""} {
    read_liberty {*}$env(SYNTH_MACRO_LIBS)
}

# Scan flops go in after the floorplan, and flops with an asynchronous set or clear have no
# scan twin
set_dont_use -quiet {SDF* DFFASRHQN*}

read_lef {*}$env(SYNTH_LEFS)

# DESIGN
# Registers keep their names and are not joined, so that the sign-off check of the netlist
# against the RTL can pair them. They store the RTL's polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set top $env(SYNTH_TOP)
set options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, not from the clock's source. A
# latency of 0 keeps synthesis from charging the depth of its estimated tree to every output.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
set output $env(SYNTH_OUTPUT)
file mkdir $output
synthesize -effort high -stages [file join $output stages]

write_netlist [file join $output synth.v]

# REPORTS
report_results > [file join $output results.rpt]
report_cell_usage > [file join $output cells.rpt]
report_checks -path_count 20 > [file join $output paths.rpt]
report_checks -path_count 200 -format end > [file join $output endpoints.rpt]
report_estimate -path_count 4 > [file join $output estimate.rpt]
report_check_types > [file join $output electrical.rpt]

# Vt mix, cell kinds and barred cells, over the standard cells of the netlist
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set groups [dict create registers 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 macros 0]
set kinds [dict create]
set barred {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr kinds $master
    if {$master in $dont_use} {
        lappend barred [get_full_name $cell]
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        dict incr groups macros
        continue
    }
    dict incr flavours [dict get {L LVT R RVT SL SLVT} $suffix]
    switch -glob -- $master {
        DFF* - SDF* - DHL* - DLL* { dict incr groups registers }
        ICG* { dict incr groups clock_gates }
        BUF* - HB* { dict incr groups buffers }
        INV* - CKINV* { dict incr groups inverters }
        TIE* { dict incr groups ties }
        default { dict incr groups logic }
    }
}
set standard [expr [join [dict values $flavours] +]]

set channel [open [file join $output vt_mix.rpt] w]
puts $channel [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $flavours {
    set share [expr {$standard ? 100.0 * $count / $standard : 0.0}]
    puts $channel [format "%-8s %8d %6.1f%%" $flavour $count $share]
}
puts $channel [format "%-8s %8d" all $standard]
puts $channel [format "%-8s %8d" barred [llength $barred]]
foreach name $barred {
    puts $channel "barred: $name"
}
close $channel

# Buffers and ties are left out of the size that sign-off holds to the planned count
set channel [open [file join $output cell_count.rpt] w]
dict for {group count} $groups {
    puts $channel [format "%-12s %8d" $group $count]
}
puts $channel [format "%-12s %8d" standard $standard]
puts $channel [format "%-12s %8d" sized [expr {$standard - [dict get $groups buffers] - [dict get $groups ties]}]]
close $channel

set channel [open [file join $output cell_kinds.rpt] w]
foreach master [lsort [dict keys $kinds]] {
    puts $channel [format "%-32s %7d" $master [dict get $kinds $master]]
}
close $channel

if {[llength $barred]} {
    error "[llength $barred] barred cells in the netlist, see vt_mix.rpt"
}
