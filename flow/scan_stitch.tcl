source [file join [file dirname [info script]] common.tcl]
read_checkpoint 3_1_global_place

# CHAIN PORTS
# A chain takes each scan_in bit that drives nothing yet, and ends on the scan_out bit of the
# same index, which synthesis tied to a constant. Bits that already reach a block stay as they are.
set block [ord::get_db_block]

proc port_bit {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            dict set bits $bit $bterm
        }
    }
    return $bits
}

proc drives_nothing {bterm} {
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# The cells from a port back to its tie cell, through the buffers that synthesis put on the
# port; empty if the port has another driver
proc tie_path {bterm} {
    set path {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        lappend path $driver
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return $path
        }
        if {![string match BUF* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

set scan_in [port_bit scan_in]
set scan_out [port_bit scan_out]
set chain_ports {}
foreach bit [lsort -integer [dict keys $scan_in]] {
    if {![drives_nothing [dict get $scan_in $bit]]} continue
    if {![dict exists $scan_out $bit] || ![llength [tie_path [dict get $scan_out $bit]]]} {
        error "scan_in\[$bit\] is free but scan_out\[$bit\] is driven"
    }
    lappend chain_ports $bit
}

# FLOPS BY CLOCK
# Each flop's clock is traced back through clock gates and buffers to its port, and every
# chain keeps to one clock.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$net getName]"
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock reaches [$inst getName]"
    }
    dict lappend flops $clock $inst
}

# CHAINS PER CLOCK
# Chains are divided among the clocks by flop count, at least one each, and none may pass
# 600 flops
set max_length 600
set clocks [lsort -command {apply {{a b} {
    expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]
if {[llength $clocks] > [llength $chain_ports]} {
    error "[llength $clocks] clocks but only [llength $chain_ports] free scan ports"
}
set total 0
dict for {clock members} $flops {
    incr total [llength $members]
}
set shares {}
set left [llength $chain_ports]
foreach clock $clocks {
    set count [llength [dict get $flops $clock]]
    set share [expr {max(1, int(round(double([llength $chain_ports]) * $count / $total)))}]
    set share [expr {min($share, $left - ([llength $clocks] - [dict size $shares] - 1))}]
    dict set shares $clock $share
    incr left -$share
}
if {$left > 0} {
    dict incr shares [lindex $clocks 0] $left
}

# ORDER BY LOCATION
# Flops of one clock are walked in 10 um bands from south to north, west to east and back,
# and the walk is cut into equal chains, so that each chain covers one patch of the block.
set band 10000
proc walk_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The walk is turned to start at the flop nearest the chain's ports, so that both ends of the
# chain lie next to them and only one hop crosses the patch. The ports' paths are timed in
# functional mode too.
proc start_near {members in_term out_term} {
    lassign [port_center $in_term] in_x in_y
    lassign [port_center $out_term] out_x out_y
    set x [expr {($in_x + $out_x) / 2}]
    set y [expr {($in_y + $out_y) / 2}]
    set nearest 0
    set best inf
    set index 0
    foreach inst $members {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return [concat [lrange $members $nearest end] [lrange $members 0 [expr {$nearest - 1}]]]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set report [open [file join $reports_dir scan_chains.rpt] w]
puts $report [format "%-6s %-10s %8s  %s" chain clock flops "first and last flop"]
set port_index 0
foreach clock $clocks {
    set ordered [walk_order [dict get $flops $clock]]
    set count [dict get $shares $clock]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    if {$length > $max_length} {
        error "chains of clock $clock would hold $length flops, over $max_length"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set bit [lindex $chain_ports $port_index]
        incr port_index
        set members [start_near $members [dict get $scan_in $bit] [dict get $scan_out $bit]]

        # scan_in to the first flop, each QN to the next SI
        set in_term [dict get $scan_in $bit]
        set previous [pin_net $in_term [$in_term getName]]
        foreach flop $members {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan_out"]
        }

        # The last QN takes over scan_out from its tie cell, and cells left driving nothing go
        set out_term [dict get $scan_out $bit]
        set unused [tie_path $out_term]
        $out_term disconnect
        $out_term connect $previous
        foreach inst $unused {
            if {[drives_anything $inst]} break
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
        puts $report [format "%-6s %-10s %8d  %s %s" $bit $clock [llength $members] \
                          [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $report

write_checkpoint 3_2_scan_stitch
