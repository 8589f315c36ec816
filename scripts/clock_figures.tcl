# Insertion delay and skew of the clock trees, one view, mode and corner a session.
#
# Views: bank (the routed bank alone), top (the routed top with the bank's Liberty view) and
# flat (both netlists linked, the bank's SPEF read once for each instance by -path, as in
# flat_timing.tcl). Arrivals are the late rising arrivals at the sinks' clock pins, with the
# clocks propagated and the SDC's derates taken off, so that they are plain wire and cell
# delays. The session writes one CSV and ends with exit code 1 on an empty sink group, a sink
# without a rising arrival, a clock net without parasitics or any error.
#
# Settings, from the environment:
#   CLOCK_VIEW        bank, top or flat
#   CLOCK_MODE        func or shift
#   CLOCK_CORNER      SS, TT or FF (names the output only; the libraries set the corner)
#   CLOCK_LIBS        standard-cell Liberty files of that corner
#   CLOCK_MACRO_LIBS  the SRAM macros' Liberty files (bank and flat)
#   CLOCK_BANK_LIB    the bank's Liberty view of that corner (top)
#   CLOCK_BANK_NETLIST CLOCK_BANK_SPEF   the routed bank (bank and flat)
#   CLOCK_TOP_NETLIST  CLOCK_TOP_SPEF    the routed top (top and flat)
#   CLOCK_SDC         the SDC of the view's top design
#   CLOCK_BANKS       the bank instances, u_bank0 ... u_bank7 (top and flat)
#   CLOCK_OUT         folder for the CSV and the annotation report

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "clock_figures: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts stderr "clock_figures: cannot read $path"
        exit 1
    }
    return $path
}

set view [setting CLOCK_VIEW]
set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set out [setting CLOCK_OUT]
if {$view ni {bank top flat}} {
    puts stderr "clock_figures: unknown view $view"
    exit 1
}
file mkdir $out
set stem [file join $out ${view}_${mode}_$corner]
file delete -force $stem.csv

# Late rising arrival at a clock pin in ps, or "" where no rising edge reaches it
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Sinks and levels of a clock tree from its port, through every cell that is not a sink.
# Returns {depth cells}: the most cells passed on the way to a sink, and how many there are.
proc tree_depth {port sinks} {
    foreach pin $sinks {
        set sink([get_full_name $pin]) 1
    }
    set level 0
    set depth 0
    set passed {}
    # A port's net carries the port's name in these netlists
    set nets [get_nets -quiet $port]
    if {[llength $nets] != 1} {
        error "no net on port $port"
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[info exists sink([get_full_name $load])]} {
                    set depth [expr {max($depth, $level)}]
                    continue
                }
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[info exists seen($name)]} {
                    continue
                }
                set seen($name) 1
                lappend passed $name
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        set nets $next
        incr level
    }
    return [list $depth [llength $passed]]
}

if {[catch {
    # DESIGN
    foreach library [setting CLOCK_LIBS] {
        read_liberty [readable $library]
    }
    if {$view in {bank flat}} {
        foreach library [setting CLOCK_MACRO_LIBS] {
            read_liberty [readable $library]
        }
        read_verilog [readable [setting CLOCK_BANK_NETLIST]]
    }
    if {$view eq "top"} {
        read_liberty [readable [setting CLOCK_BANK_LIB]]
    }
    if {$view eq "bank"} {
        link_design icache_bank
    } else {
        read_verilog [readable [setting CLOCK_TOP_NETLIST]]
        link_design icache
    }

    # PARASITICS
    if {$view eq "bank"} {
        read_spef [readable [setting CLOCK_BANK_SPEF]]
    } else {
        read_spef [readable [setting CLOCK_TOP_SPEF]]
        set banks [setting CLOCK_BANKS]
        foreach bank $banks {
            if {[llength [get_cells -quiet $bank]] != 1} {
                error "no bank instance $bank"
            }
            if {$view eq "flat"} {
                read_spef -path $bank [readable [setting CLOCK_BANK_SPEF]]
            }
        }
    }

    # CONSTRAINTS
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [readable [setting CLOCK_SDC]]
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # While shifting, scan_en at 1 reaches the ICG cells' SE pins, and OpenSTA then passes no
    # rising edge through them. The case is moved to the scan flops, as in flat timing.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables {}
        foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
            lappend scan_enables [get_pins [get_full_name $cell]/SE]
        }
        set_case_analysis 1 $scan_enables
    }
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
        error "the time unit is not 1 ps"
    }

    # SINK GROUPS
    # {clock group pins}: registers are edge-triggered cells, so clock gates are not sinks
    set groups {}
    # The SRAMs' and the bank's Liberty views have registers of their own, so all_registers
    # returns their clock pins too; they are taken out and kept in groups apart
    proc registers_of {clock} {
        set found {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            set reference [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match fakeram* $reference] && $reference ne "icache_bank"} {
                lappend found $pin
            }
        }
        return $found
    }
    set registers [registers_of clk]
    set srams [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] \
                   -filter "name == clk"]
    if {$view eq "bank"} {
        lappend groups [list clk registers $registers] [list clk srams $srams]
        set tree_sinks [concat $registers $srams]
    } elseif {$view eq "top"} {
        set bank_pins [get_pins -of_objects [get_cells $banks] -filter "name == clk"]
        if {[llength $bank_pins] != [llength $banks]} {
            error "[llength $bank_pins] bank clk pins for [llength $banks] banks"
        }
        set control [registers_of ctrl_clk]
        lappend groups [list clk registers $registers] [list clk banks $bank_pins] \
            [list ctrl_clk registers $control]
        set tree_sinks [concat $registers $bank_pins]
    } else {
        set inside {}
        set outside {}
        foreach pin $registers {
            if {[string match u_bank*/* [get_full_name $pin]]} {
                lappend inside $pin
            } else {
                lappend outside $pin
            }
        }
        lappend groups [list clk bank_registers $inside] [list clk bank_srams $srams] \
            [list clk top_registers $outside] [list clk all_sinks [concat $registers $srams]]
    }

    # FIGURES
    # A sink that no rising clock edge reaches is counted as unclocked, and fails the session
    set rows {}
    foreach group $groups {
        lassign $group clock name pins
        if {[llength $pins] == 0} {
            error "no $clock sinks in group $name"
        }
        set times {}
        set unclocked {}
        foreach pin $pins {
            set time [arrival $pin]
            if {$time eq ""} {
                lappend unclocked [get_full_name $pin]
                set unclocked_pins([get_full_name $pin]) 1
            } else {
                lappend times $time
            }
        }
        if {[llength $unclocked]} {
            puts "clock_figures: $view $mode $corner: $clock $name: [llength $unclocked] sinks\
                  without a rising arrival, such as [lindex $unclocked 0]"
        }
        if {[llength $times] == 0} {
            lappend rows [format "%s,%s,%s,%s,%s,%d,%d,,,,," $view $mode $corner $clock $name \
                              [llength $pins] [llength $unclocked]]
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend rows [format "%s,%s,%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f," $view $mode $corner $clock \
                          $name [llength $pins] [llength $unclocked] $low $mean $high [expr {$high - $low}]]
    }
    if {$view ne "flat"} {
        lassign [tree_depth clk $tree_sinks] depth cells
        lappend rows [format "%s,%s,%s,clk,tree,%d,,,,,,%d" $view $mode $corner $cells $depth]
    }

    # ANNOTATION
    # A clock net without parasitics would give too early an arrival, so it fails the session
    report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
    set channel [open $stem.annotation.rpt r]
    set listed -1
    set drivers {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
            set inside_list 1
        } elseif {[regexp {^Found} $line]} {
            set inside_list 0
        } elseif {[info exists inside_list] && $inside_list && [string trim $line] ne ""} {
            lappend drivers [string trim $line]
        }
    }
    close $channel
    if {$listed < 0 || [llength $drivers] != $listed} {
        error "cannot read the unannotated drivers in $stem.annotation.rpt"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    foreach driver $drivers {
        if {[llength [get_ports -quiet $driver]] == 1} {
            set on_clock [expr {$driver in $clock_ports}]
        } else {
            # A load cell of a copied tree drives no net, so it has nothing to annotate
            set pin [get_pins $driver]
            set on_clock [expr {[sta::is_clock $pin] && [$pin net] ne "NULL"}]
        }
        if {$on_clock} {
            error "no parasitics on the clock net of $driver"
        }
    }
} error]} {
    puts stderr "clock_figures: $view $mode $corner: $error"
    exit 1
}

set channel [open $stem.csv w]
puts $channel "view,mode,corner,clock,group,sinks,unclocked,min_ps,mean_ps,max_ps,skew_ps,depth"
puts $channel [join $rows \n]
close $channel
set unclocked_total [array size unclocked_pins]
puts "clock_figures: $view $mode $corner: [llength $rows] rows in $stem.csv,\
      $unclocked_total sinks unclocked: [expr {$unclocked_total ? "FAIL" : "pass"}]"
exit [expr {$unclocked_total > 0}]
