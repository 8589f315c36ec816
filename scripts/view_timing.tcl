# Timing of a level's Liberty view, measured again with the constraints' derates (OpenSTA, one
# corner a session). write_timing_model sets the SDC's derates aside while it builds a view, and
# gives each output one clock-to-output arc, the latest. This session times the routed level
# with its model SDC (no driving cells, as the view was written) and its SPEF, and writes, for
# every arc of the view, the value that the same arc has with the derates:
#   setup  input -> clock: data (late) - clock latency (early) + setup time, latest endpoint
#   hold   input -> clock: clock latency (late) - data (early) + hold time, latest endpoint
#   late   clock -> output: latest arrival at the output, with the output's SDC load
#   early  clock -> output: earliest arrival at the output, with the same load
# Clock and data ports are given transitions at the points of the views' tables (ps), and the
# rows are "pin kind transition clock clock_slew data_slew value", times in ps, with "-" for the
# data transition of an output; scripts/view_derate.py writes the views from them.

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

proc value {number} {
    return [format %.3f $number]
}

# INPUTS
# Margins of each input and transition, the largest for each capturing clock, as the view
# counts them: the input's own arrival (its SDC delay) is taken off the data arrival.
proc input_rows {port} {
    set rows {}
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach side {max min} kind {setup hold} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                          -group_path_count 50 -endpoint_path_count 1]
            set margins {}
            foreach path_end $ends {
                if {![$path_end is_check]} continue
                set edge [$path_end target_clk_edge]
                if {$edge eq "NULL" || $edge eq ""} continue
                set clock [get_name [$path_end target_clk]]
                set path [$path_end path]
                set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                if {![dict exists $margins $clock] || $value > [dict get $margins $clock]} {
                    dict set margins $clock $value
                }
            }
            dict for {clock margin} $margins {
                lappend rows [list $name $kind $rf $clock [value [sta::time_sta_ui $margin]]]
            }
        }
    }
    return $rows
}

# OUTPUTS
# Latest and earliest arrival at each output and transition from each launching clock, whose
# edge is at time zero
proc output_rows {port clocks} {
    set rows {}
    set name [get_full_name $port]
    foreach clock $clocks {
        foreach rf {rise fall} {
            foreach side {max min} kind {late early} {
                set ends [find_timing_paths -from $clock -${rf}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} continue
                set arrival [[lindex $ends 0] data_arrival_time]
                lappend rows [list $name $kind $rf [get_name $clock] [value [sta::time_sta_ui $arrival]]]
            }
        }
    }
    return $rows
}

proc main {} {
    foreach library [setting VIEW_LIBS] {
        read_liberty [readable $library]
    }
    # A block inside the level, given by its late and early views, which hold their derates
    foreach {name side} {VIEW_MAX_LIBS -max VIEW_MIN_LIBS -min} {
        if {[info exists ::env($name)]} {
            foreach library $::env($name) {
                read_liberty $side [readable $library]
            }
        }
    }
    read_verilog [readable [setting VIEW_NETLIST]]
    link_design [setting VIEW_MODULE]
    read_spef [readable [setting VIEW_SPEF]]
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc [readable [setting VIEW_SDC]]
    set_propagated_clock [all_clocks]
    # The flow's own early view is timed without the derates, because the top's timer
    # applies its own to the block
    set nominal [expr {[info exists ::env(VIEW_NOMINAL)] && $::env(VIEW_NOMINAL)}]
    if {$nominal} {
        unset_timing_derate
    }
    if {[info exists ::env(VIEW_DERATED)]} {
        foreach name $::env(VIEW_DERATED) {
            set cells [get_lib_cells */$name]
            if {![llength $cells]} {
                error "no view of $name"
            }
            set_timing_derate -early -cell_delay 1.0 $cells
            set_timing_derate -late -cell_delay 1.0 $cells
        }
    }

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    # Each output at each clock transition of the table. Each check at each data transition
    # with the clock at its reference transition, and at each clock transition with the data
    # at its reference: the view adds the two effects, which act on separate paths.
    set clock_slews [setting VIEW_CLOCK_SLEWS]
    set data_slews [setting VIEW_DATA_SLEWS]
    set clock_reference [setting VIEW_CLOCK_REFERENCE]
    set data_reference [setting VIEW_DATA_REFERENCE]
    if {$clock_reference ni $clock_slews || $data_reference ni $data_slews} {
        error "the reference transitions are not points of the tables"
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set rows {}
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports $clock_ports]
        foreach port [all_outputs] {
            foreach row [output_rows $port [all_clocks]] {
                lappend rows [linsert $row 4 $clock_slew -]
            }
        }
        foreach data_slew $data_slews {
            if {$clock_slew != $clock_reference && $data_slew != $data_reference} continue
            set_input_transition $data_slew $inputs
            foreach port $inputs {
                foreach row [input_rows $port] {
                    lappend rows [linsert $row 4 $clock_slew $data_slew]
                }
            }
        }
    }
    set channel [open [setting VIEW_OUTPUT] w]
    foreach row $rows {
        puts $channel [join $row " "]
    }
    close $channel
    set timed [expr {$nominal ? "without derates" : "with derates"}]
    puts "view_timing: [setting VIEW_MODULE] [llength $rows] arcs timed $timed"
}

if {[catch main error]} {
    puts stderr "view_timing: $error"
    exit 1
}
exit 0
