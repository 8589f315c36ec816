# ACCURACY_ROLE=flat keeps the worst paths across the bank boundary in flat timing, =bank times
# them with the bank's Liberty, =routed times the routed top's ports with the banks' Liberty, and
# =top compares the top's Liberty with those port slacks. The bank and top roles write CSV rows.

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

# ACCURACY_LIBS serve both sides of the analysis. A view in a late and an early file gives the
# first in ACCURACY_MAX_LIBS and the second in ACCURACY_MIN_LIBS.
proc read_libraries {} {
    foreach library [setting ACCURACY_LIBS] {
        read_liberty [readable $library]
    }
    foreach {name side} {ACCURACY_MAX_LIBS -max ACCURACY_MIN_LIBS -min} {
        if {[info exists ::env($name)]} {
            foreach library $::env($name) {
                read_liberty $side [readable $library]
            }
        }
    }
}

# Views that already hold the derates (ACCURACY_DERATED, lib cell names) are not derated again
proc underate_views {} {
    if {![info exists ::env(ACCURACY_DERATED)]} return
    foreach name $::env(ACCURACY_DERATED) {
        set cells [get_lib_cells */$name]
        if {![llength $cells]} {
            error "no view of $name"
        }
        set_timing_derate -early -cell_delay 1.0 $cells
        set_timing_derate -late -cell_delay 1.0 $cells
    }
}

proc ps {value} {
    return [format %.1f $value]
}

# Registers of the top alone
proc top_registers {kind} {
    set found {}
    foreach pin [all_registers $kind] {
        if {![string match u_bank*/* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# Setup or hold paths between the top's registers and bank pins, the worst for each endpoint
proc boundary_path {direction pins side count} {
    if {$direction eq "input"} {
        return [find_timing_paths -from $::top_clock_pins -through $pins -path_delay $side \
                    -group_path_count $count -endpoint_path_count 1]
    }
    return [find_timing_paths -through $pins -to $::top_data_pins -path_delay $side \
                -group_path_count $count -endpoint_path_count 1]
}

# A path that starts or ends at an SRAM, or passes one, rests on its typical-only view
proc touches_sram {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Cell pins inside the banks on each bank port's net, the loads of an input and the driver of an
# output, as a dict from pin to port. Paths are searched through these: a search through the
# banks' own module pins also returned paths that stay in the top.
proc boundary_cells {direction} {
    set leaves {}
    foreach bank [setting ACCURACY_BANKS] {
        foreach port [get_pins $bank/*] {
            if {[get_property $port direction] ne $direction || [get_name $port] eq "clk"} continue
            set name [get_full_name $port]
            set found 0
            foreach pin [get_pins -of_objects [get_nets $name]] {
                set pin_name [get_full_name $pin]
                if {$pin_name ne $name && [string match $bank/* $pin_name]
                    && [get_property $pin direction] eq $direction} {
                    dict set leaves $pin_name $name
                    incr found
                }
            }
            if {!$found} {
                error "no cell pin inside $bank on the net of $name"
            }
        }
    }
    return $leaves
}

# FLAT: the worst boundary paths, ranked once over all bank pins of a direction. A bank output
# such as ret_miss reaches many of the top's registers, so the worst endpoints can share a few pins.
proc flat_role {} {
    read_libraries
    read_verilog [readable [setting ACCURACY_BANK_NETLIST]]
    read_verilog [readable [setting ACCURACY_TOP_NETLIST]]
    link_design icache
    read_spef [readable [setting ACCURACY_TOP_SPEF]]
    foreach bank [setting ACCURACY_BANKS] {
        read_spef -path $bank [readable [setting ACCURACY_BANK_SPEF]]
    }
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc [readable [setting ACCURACY_SDC]]
    set_propagated_clock [all_clocks]
    set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
    if {[llength $srams] != 2} {
        error "SRAM macro views not found"
    }
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams

    set ::top_clock_pins [top_registers -clock_pins]
    set ::top_data_pins [top_registers -data_pins]
    set count [setting ACCURACY_PATHS]
    set rows {}
    foreach direction {input output} {
        set leaves [boundary_cells $direction]
        set ports {}
        dict for {leaf port} $leaves {
            dict lappend ports $port [get_pins $leaf]
        }
        foreach side {max min} {
            set ends [boundary_path $direction [lmap leaf [dict keys $leaves] { get_pins $leaf }] $side \
                          [expr {200 * $count}]]
            set seen {}
            foreach path_end $ends {
                foreach pin [[$path_end path] pins] {
                    set name [get_full_name $pin]
                    if {[dict exists $leaves $name]} {
                        set port [dict get $leaves $name]
                        if {$port ni $seen} {
                            lappend seen $port
                        }
                        break
                    }
                }
            }
            if {![llength $seen]} {
                error "no bank $direction pin on $side paths"
            }

            # The worst path through each pin alone. A new search frees the path ends of the last
            # one, so the pins are all named first.
            foreach port [lrange $seen 0 [expr {$count - 1}]] {
                set worst [lindex [boundary_path $direction [dict get $ports $port] $side 1] 0]
                if {$worst eq ""} {
                    error "no $side path through $port alone"
                }
                lappend rows [list $direction [expr {$side eq "max" ? "setup" : "hold"}] $port \
                                  [ps [get_property $worst slack]] [touches_sram $worst]]
            }
        }
    }
    set channel [open [setting ACCURACY_OUTPUT] w]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "model_accuracy: flat [setting ACCURACY_CORNER]: [llength $rows] bank pins kept"
}

# BANK: the same bank pins with the banks as Liberty cells
proc bank_role {} {
    read_libraries
    read_verilog [readable [setting ACCURACY_TOP_NETLIST]]
    link_design icache
    read_spef [readable [setting ACCURACY_TOP_SPEF]]
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc [readable [setting ACCURACY_SDC]]
    set_propagated_clock [all_clocks]
    underate_views

    set ::top_clock_pins [all_registers -clock_pins]
    set ::top_data_pins [all_registers -data_pins]
    set channel [open [readable [setting ACCURACY_FLAT]] r]
    set flat [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {![llength $flat]} {
        error "no flat paths in [setting ACCURACY_FLAT]"
    }
    set rows {}
    foreach row $flat {
        lassign $row direction check pin flat_slack sram
        set path_end [lindex [boundary_path $direction [get_pins $pin] [expr {$check eq "setup" ? "max" : "min"}] 1] 0]
        if {$path_end eq ""} {
            error "no $check path through $pin with the bank's model"
        }
        set model_slack [ps [get_property $path_end slack]]
        lappend rows [list bank [setting ACCURACY_CORNER] "bank $direction" $check $pin flat \
                          $flat_slack $model_slack $sram]
    }
    write_rows $rows
}

# ROUTED: the routed top's slack at each port, setup and hold, under the top's hand-off SDC and
# with the banks by their Liberty views, in the form "port setup hold" that the top role reads
proc routed_role {} {
    read_libraries
    read_verilog [readable [setting ACCURACY_TOP_NETLIST]]
    link_design icache
    read_spef [readable [setting ACCURACY_TOP_SPEF]]
    read_sdc [readable [setting ACCURACY_SDC]]
    underate_views
    set channel [open [setting ACCURACY_OUTPUT] w]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} continue
        puts $channel "$name [port_slack $port max] [port_slack $port min]"
        incr count
    }
    close $channel
    puts "model_accuracy: routed [setting ACCURACY_CORNER]: $count ports timed"
}

# TOP: the top's view in a wrapper with the ports of the routed netlist
proc netlist_ports {path module} {
    set channel [open [readable $path] r]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$module\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        error "no ports of $module in $path"
    }
    return $ports
}

proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [ps [get_property [lindex $ends 0] slack]]
}

proc top_role {} {
    set ports [netlist_ports [setting ACCURACY_TOP_NETLIST] icache]
    set wrapper [setting ACCURACY_OUTPUT].v
    set channel [open $wrapper w]
    puts $channel "module icache_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  icache u_icache ([join [lmap port $ports { set name [lindex $port 2]; string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_libraries
    read_verilog $wrapper
    link_design icache_wrapper
    read_sdc [readable [setting ACCURACY_SDC]]
    underate_views

    # The routed top's slack of every port under its own constraints
    set channel [open [readable [setting ACCURACY_ROUTED_SLACKS]] r]
    set routed {}
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set routed [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $channel

    # In each group, the two inputs and two outputs with the least routed setup slack
    set groups {
        fetch {fetch_req_* fetch_rsp_*}
        fill {fill_*}
        snoop {snoop_*}
        "ITLB tag" {itlb_*}
        AXI {s_axi_*}
    }
    set rows {}
    foreach {group patterns} $groups {
        foreach direction {input output} {
            set ranked {}
            dict for {name pair} $routed {
                set setup [lindex $pair 0]
                if {$setup eq "none"} continue
                set matches 0
                foreach pattern $patterns {
                    if {[string match $pattern $name]} { set matches 1 }
                }
                if {!$matches || [get_property [get_ports $name] direction] ne $direction} continue
                lappend ranked [list $setup $name]
            }
            foreach item [lrange [lsort -real -index 0 $ranked] 0 1] {
                set name [lindex $item 1]
                foreach check {setup hold} side {max min} routed_slack [dict get $routed $name] {
                    lappend rows [list top [setting ACCURACY_CORNER] "$group $direction" $check $name \
                                      "routed top" [ps $routed_slack] \
                                      [port_slack [get_ports $name] $side] 0]
                }
            }
        }
        if {![llength [lsearch -all -index 2 $rows "$group *"]]} {
            error "no timed port in the group $group"
        }
    }
    write_rows $rows
}

# ROWS
# view, corner, group, check, point, reference, reference slack, model slack, difference, estimate
proc write_rows {rows} {
    set tolerance [setting ACCURACY_TOLERANCE_PS]
    set channel [open [setting ACCURACY_OUTPUT] w]
    set misses 0
    set worst 0.0
    foreach row $rows {
        lassign $row view corner group check point reference reference_slack model_slack sram
        if {$model_slack eq "none"} {
            puts "model_accuracy: $point $check has no path in the model"
            incr misses
            set difference ""
        } else {
            set difference [ps [expr {$model_slack - $reference_slack}]]
            set worst [expr {max($worst, abs($difference))}]
            if {abs($difference) > $tolerance} {
                puts "model_accuracy: $point $check slack $reference_slack ps in the $reference, $model_slack with the model"
                incr misses
            }
        }
        puts $channel [join [list $view $corner $group $check $point $reference $reference_slack \
                                 $model_slack $difference [expr {$sram ? "estimate" : ""}]] ,]
    }
    close $channel
    puts [format "model_accuracy: %s %s: %d points, largest difference %.1f ps, %d over %s ps: %s" \
              [setting ACCURACY_ROLE] [setting ACCURACY_CORNER] [llength $rows] $worst $misses \
              $tolerance [expr {$misses ? "FAIL" : "pass"}]]
    if {$misses} {
        exit 1
    }
}

if {[catch {
    switch -- [setting ACCURACY_ROLE] {
        flat { flat_role }
        bank { bank_role }
        routed { routed_role }
        top { top_role }
        default { error "unknown role [setting ACCURACY_ROLE]" }
    }
} error]} {
    puts stderr "model_accuracy: $error"
    exit 1
}
exit 0
