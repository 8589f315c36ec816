# Flat timing of the top with its eight banks, one mode and one corner a session.
#
# The top's routed netlist and the bank's routed netlist are linked into one design, and the
# top's SPEF and the bank's SPEF (once for each bank instance, by -path) annotate every net.
# The top's SDC is read in the mode given, with the clocks propagated from the ports through
# the banks' own trees, so that paths across the bank boundary are timed on both sides'
# wires, which the bank's Liberty view summarises. The script ends with exit code 1 on a
# setup or hold miss, a slew or load over its limit, a net left without parasitics, and on
# any error; 0 only when all was read and met.
#
# Settings, from the environment:
#   FLAT_MODE         func or shift
#   FLAT_CORNER       SS or FF (names the report only; the libraries set the corner)
#   FLAT_LIBS         standard-cell Liberty files of that corner
#   FLAT_MACRO_LIBS   the SRAM macros' Liberty files
#   FLAT_TOP_NETLIST  FLAT_TOP_SPEF    the routed top
#   FLAT_BANK_NETLIST FLAT_BANK_SPEF   the routed bank
#   FLAT_SDC          the top's SDC
#   FLAT_BANKS        the bank instances, u_bank0 ... u_bank7
#   FLAT_OUT          folder for the reports

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "flat_timing: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts stderr "flat_timing: cannot read $path"
        exit 1
    }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set banks [setting FLAT_BANKS]
file mkdir $out
set stem [file join $out ${mode}_$corner]

if {[catch {
    # DESIGN
    foreach library [concat [setting FLAT_LIBS] [setting FLAT_MACRO_LIBS]] {
        read_liberty [readable $library]
    }
    read_verilog [readable [setting FLAT_BANK_NETLIST]]
    read_verilog [readable [setting FLAT_TOP_NETLIST]]
    link_design icache

    # PARASITICS
    read_spef [readable [setting FLAT_TOP_SPEF]]
    foreach bank $banks {
        if {[llength [get_cells -quiet $bank]] != 1} {
            error "no bank instance $bank"
        }
        read_spef -path $bank [readable [setting FLAT_BANK_SPEF]]
    }

    # CONSTRAINTS
    # The top's SDC, as the layout was built; the clock tree is there, so its port budgets
    # count from the registers' mean arrival, which now takes in the banks' registers too.
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [readable [setting FLAT_SDC]]
    set_propagated_clock [all_clocks]

    # While shifting, the SDC holds scan_en at 1, which OpenSTA carries to the ICG cells' SE
    # pins and then passes no rising edge through them, so the registers behind the gates go
    # untimed. The case is moved to the scan flops' SE pins, and the gates pass the clock.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables {}
        foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
            lappend scan_enables [get_pins [get_full_name $cell]/SE]
        }
        set_case_analysis 1 $scan_enables
    }

    # Every endpoint must be checked against a clock edge. One without a check is a register
    # or macro pin whose active edge never arrives, or a port without a budget.
    with_output_to_variable unchecked {check_setup -verbose -unconstrained_endpoints}
    set unchecked_endpoints [llength [regexp -all -inline -line {^\s+\S+$} $unchecked]]
    puts $unchecked

    # The bank's SDC gives its SRAM macros, which have a typical view only, 10% either way.
    # The top's SDC can't name them, since the top's own layout has none.
    set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
    if {[llength $srams] != 2} {
        error "SRAM macro views not found"
    }
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams

    # REPORTS
    report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
    report_checks -path_delay max -group_path_count 20 -digits 4 \
        -fields {slew cap fanout} > $stem.setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 4 \
        -fields {slew cap fanout} > $stem.hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $stem.electrical.rpt

    # Skew and insertion delay of each clock over the registers of the top and the banks
    # together, which neither level's own timing sees
    report_clock_skew -digits 1 > $stem.clock.rpt
    report_clock_latency -digits 1 >> $stem.clock.rpt
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]
} error]} {
    puts stderr "flat_timing: $mode $corner: $error"
    exit 1
}

# VERDICT
# Every net with a driver must have its parasitics. report_parasitic_annotation lists the
# drivers without them. A driver whose net has no load (an input port that nothing reads, an
# unused adder carry) has no wire to extract and does not count; every other one is a miss.
set channel [open $stem.annotation.rpt r]
set annotation [split [read $channel] \n]
close $channel
set listed -1
set drivers {}
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
        set inside 1
    } elseif {[regexp {^Found} $line]} {
        set inside 0
    } elseif {[info exists inside] && $inside && [string trim $line] ne ""} {
        lappend drivers [string trim $line]
    }
}
if {$listed < 0 || [llength $drivers] != $listed} {
    puts stderr "flat_timing: $mode $corner: cannot read the unannotated drivers in $stem.annotation.rpt"
    exit 1
}
set unannotated 0
set loadless 0
foreach driver $drivers {
    if {[llength [get_ports -quiet $driver]] == 1} {
        set net [get_nets -quiet $driver]
        set outputs {}
    } else {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        set outputs [get_ports -quiet -of_objects $net]
    }
    set loads {}
    if {[llength $net] == 1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $net] == 1 && [llength $loads] + [llength $outputs] == 0} {
        incr loadless
        continue
    }
    puts "flat_timing: $mode $corner: no parasitics on the net of $driver"
    incr unannotated
}

set failed 0
set summary [open $stem.summary.txt w]
foreach {name value} [list setup $setup hold $hold] {
    puts $summary [format "%s_slack_ps %.1f" $name [expr {1e12 * $value}]]
    if {$value < 0} {
        set failed 1
    }
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "loadless_drivers $loadless"
puts $summary "slew_misses $slew_misses"
puts $summary "load_misses $load_misses"
puts $summary "unchecked_endpoints $unchecked_endpoints"
close $summary
if {$unannotated > 0 || $slew_misses > 0 || $load_misses > 0 || $unchecked_endpoints > 0} {
    set failed 1
}

puts [format "flat_timing: %s %s setup %+.1f ps, hold %+.1f ps, %d unannotated drivers, %d slew and %d load misses, %d unchecked endpoints: %s" \
          $mode $corner [expr {1e12 * $setup}] [expr {1e12 * $hold}] $unannotated \
          $slew_misses $load_misses $unchecked_endpoints [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
