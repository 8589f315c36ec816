# PLAIN_ROLE=write keeps every port's slack under the SDC of constraints/ and writes the SDC with
# plain budgets; PLAIN_ROLE=check reads that SDC alone and compares the slacks.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# SLACK OF EVERY PORT
# Setup and hold of the worst path from an input or to an output, in ps, and "none" where no
# path is timed. A port held by case analysis still has a slack as a pin, which is not a path.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set pair {}
        foreach side {max min} {
            set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
            if {[llength $ends]} {
                lappend pair [format %.4f [get_property [lindex $ends 0] slack]]
            } else {
                lappend pair none
            }
        }
        dict set slacks $name $pair
    }
    return $slacks
}

proc write_slacks {slacks path} {
    set channel [open $path w]
    foreach name [lsort [dict keys $slacks]] {
        puts $channel "$name [dict get $slacks $name]"
    }
    close $channel
}

proc read_slacks {path} {
    set channel [open [readable $path] r]
    set slacks {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "$path: cannot read \"$line\""
        }
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    if {![dict size $slacks]} {
        error "$path holds no port"
    }
    return $slacks
}

# PORT LISTS
# A bus whose every bit shares one line is written as name[*]
proc port_pattern {names} {
    set bits {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        } else {
            lappend singles $name
        }
    }
    set words $singles
    dict for {base found} $bits {
        set width [dict get $::bus_widths $base]
        if {$width == [llength [lsort -unique $found]]} {
            lappend words "$base\[*\]"
        } else {
            foreach bit [lsort -integer $found] {
                lappend words "$base\[$bit\]"
            }
        }
    }
    return "\[get_ports {[join [lsort $words] { }]}\]"
}

proc format_ps {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    return $text
}

# PLAIN FORM
# write_sdc gives one line a port. Lines that differ only in the port are joined, in the order
# of their first port, and a budget against a reference pin becomes a number against its clock.
# The timer moves the clock edge by the pin's late arrival for -max and its early arrival for
# -min, so an input's budget grows by that arrival and an output's shrinks by it.
proc plain_form {written} {
    set order {}
    set ports {}
    set others {}
    set clocks {}
    set channel [open $written r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue
        if {[regexp {^\s*source\s} $line]} {
            error "written SDC sources a file: $line"
        }
        set port ""
        if {[regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head port]} {
            set line $head
        }
        set delay {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{(.+)\}\]$}
        if {[regexp $delay $line -> command budget clock side reference]} {
            set pin [get_pins $reference]
            set arrival [get_property $pin [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set line "$command [format_ps [expr {$budget + $sign * $arrival}]] -clock $clock $side"
            if {[dict exists $clocks $command,$side,$port]} {
                error "$port has budgets against two clocks"
            }
            dict set clocks $command,$side,$port $clock
        } elseif {[string match {*-reference_pin*} $line]} {
            error "cannot read the reference pin in \"$line\""
        }
        if {$port eq ""} {
            lappend order [list single $line]
            continue
        }
        if {![dict exists $ports $line]} {
            lappend order [list ports $line]
        }
        dict lappend ports $line $port
    }
    close $channel

    set lines {}
    foreach item $order {
        lassign $item kind line
        if {$kind eq "single"} {
            lappend lines $line
        } else {
            lappend lines "$line [port_pattern [dict get $ports $line]]"
        }
    }

    # Sections in the order of constraints/
    set ranked {}
    foreach line $lines {
        set rank 6
        foreach {pattern value} {create_* 0 set_clock_* 1 set_propagated_clock* 1 set_timing_derate* 2
                                 set_case_analysis* 3 set_driving_cell* 4 set_load* 4
                                 set_input_delay* 5 set_output_delay* 5} {
            if {[string match $pattern $line]} {
                set rank $value
                break
            }
        }
        lappend ranked [list $rank $line]
    }
    return [lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }]
}

# SESSION
if {[catch {
    set role [setting PLAIN_ROLE]
    set level [setting PLAIN_LEVEL]
    set mode [setting PLAIN_MODE]
    set corner [setting PLAIN_CORNER]
    set slack_file [setting PLAIN_SLACKS]
    set output [setting PLAIN_OUTPUT]

    foreach library [setting PLAIN_LIBS] {
        read_liberty [readable $library]
    }
    read_verilog [readable [setting PLAIN_NETLIST]]
    link_design $level
    read_spef [readable [setting PLAIN_SPEF]]

    if {$role eq "write"} {
        set source [setting PLAIN_SDC]
        set ::SIGNOFF_MODE $mode
        set ::clock_tree_built 1
        read_sdc [readable $source]
        write_slacks [port_slacks] $slack_file
        set written $output.written
        write_sdc -no_timestamp -digits 6 $written
        set ::bus_widths {}
        foreach port [get_ports *] {
            if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
                dict incr ::bus_widths $base
            }
        }
        set lines [plain_form $written]
        file delete $written

        set channel [open $output w]
        puts $channel "# Written by scripts/plain_sdc.tcl from $source in mode $mode on the routed $level"
        puts $channel "# at corner $corner. Port budgets are plain numbers against their clocks."
        puts $channel [join $lines \n]
        close $channel
        puts "plain_sdc: $level $mode $corner: [llength $lines] lines into $output"
    } elseif {$role eq "check"} {
        set tolerance [setting PLAIN_TOLERANCE_PS]
        set channel [open [readable $output] r]
        set text [read $channel]
        close $channel
        foreach pattern {{^\s*source\s} SIGNOFF_MODE reference_pin at_mean_arrival} {
            if {[regexp -line $pattern $text]} {
                error "$output still holds $pattern"
            }
        }
        read_sdc $output
        set found [port_slacks]
        set kept [read_slacks $slack_file]
        if {[lsort [dict keys $found]] ne [lsort [dict keys $kept]]} {
            error "the ports of the design and of $slack_file differ"
        }
        set misses 0
        set worst 0.0
        dict for {name pair} $kept {
            foreach old $pair new [dict get $found $name] side {setup hold} {
                if {$old eq "none" || $new eq "none"} {
                    if {$old ne $new} {
                        puts "plain_sdc: $name $side slack $old with the original, $new with the plain form"
                        incr misses
                    }
                    continue
                }
                set difference [expr {abs($new - $old)}]
                set worst [expr {max($worst, $difference)}]
                if {$difference > $tolerance} {
                    puts [format "plain_sdc: %s %s slack %.3f ps with the original, %.3f with the plain form" \
                              $name $side $old $new]
                    incr misses
                }
            }
        }
        set verdict [expr {$misses ? "FAIL" : "pass"}]
        puts [format "plain_sdc: %s %s %s: %d ports, largest difference %.3f ps, %d over %s ps: %s" \
                  $level $mode $corner [dict size $kept] $worst $misses $tolerance $verdict]
        if {$misses} {
            exit 1
        }
    } else {
        error "unknown role $role"
    }
} error]} {
    puts stderr "plain_sdc: $error"
    exit 1
}
exit 0
