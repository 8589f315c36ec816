# CLOCK SINKS
set clock_port [get_name [get_property [get_clocks clk] sources]]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "clock tree: [llength $register_pins] ungated registers, [llength $gate_pins] clock gates and\
      [llength $sram_pins] SRAMs on $clock_port"

# PLACES AND GROUPS
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Pins in groups by place, as a list of centre and pins. The groups are k-means clusters
# seeded farthest first from the lowest pin, so the result does not depend on pin order.
proc pin_groups {pins count} {
    set points [lmap pin $pins {pin_xy $pin}]
    set seeds [list [lindex [lsort -real -index 1 [lsort -real -index 0 $points]] 0]]
    while {[llength $seeds] < $count} {
        set farthest ""
        set farthest_distance -1
        foreach point $points {
            set nearest [tcl::mathfunc::min {*}[lmap seed $seeds {distance $point $seed}]]
            if {$nearest > $farthest_distance} {
                set farthest $point
                set farthest_distance $nearest
            }
        }
        lappend seeds $farthest
    }

    set centres $seeds
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat $count {}]
        set places [lrepeat $count {}]
        foreach pin $pins point $points {
            set distances [lmap centre $centres {distance $point $centre}]
            set best [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
            lset groups $best [concat [lindex $groups $best] [list $pin]]
            lset places $best [concat [lindex $places $best] [list $point]]
        }
        set centres [lmap group_places $places centre $centres {
            expr {[llength $group_places] ? [centre $group_places] : $centre}
        }]
    }

    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} {
            lappend result $centre $group
        }
    }
    return $result
}

# A clock buffer at a place, fed from a net, that takes the given pins onto a net of its own
proc clock_buffer {cell name place input_net loads} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    lassign $place x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Registers of a branch in taps of about 130, each tap at the centre of its registers. A tap
# of that size gets a single level of leaves from the tree builder.
set tap_size 130
set tap_nets {}
proc branch_taps {name input_net pins} {
    set count [expr {max(1, round([llength $pins] / double($::tap_size)))}]
    set index 0
    foreach {place group} [pin_groups $pins $count] {
        lappend ::tap_nets [clock_buffer BUFx16f_ASAP7_75t_R clkbuf_${name}_$index $place \
                                $input_net $group]
        puts [format "clock tree: tap %s %d at %.1f %.1f, %d registers" $name $index {*}$place \
                  [llength $group]]
        incr index
    }
}

# SRAM CLOCK PINS
# Taken off the clock net first, since the tree builder would give them a tree of their own
foreach pin $sram_pins {
    $pin disconnect
}

# TRUNK
# Every register is four cells from the port: the trunk buffer, its clock gate or the ungated
# twin, a tap and a leaf. The register tree is RVT but for one clock gate, and the SRAM branch
# is LVT. The far data SRAMs sit 200 um of wire from the port, and the fill registers that
# write them must not be clocked ahead of them at FF, or their 50 ps of input hold takes more
# buffers than the west channel can route.
set port_x [ord::dbu_to_microns [[$clock_bterm getBBox] xCenter]]
set port_y [ord::dbu_to_microns [[$clock_bterm getBBox] yCenter]]
set trunk [clock_buffer BUFx24_ASAP7_75t_R clkbuf_trunk [list $port_x [expr {$port_y + 1.0}]] \
               $clock_net [concat $register_pins $gate_pins]]

# GATED BRANCHES
# The clock gates stay where placement put them, beside their enable logic. A gate whose taps
# lie more than 60 um apart drives the longest net of the register tree, across both channels,
# and is made the largest LVT size to keep its registers level with the rest. A gate with its
# taps close together is the same size in RVT.
set index 0
foreach pin $gate_pins {
    set gate [$pin getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_pins [lmap iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set first_tap [llength $tap_nets]
    branch_taps gate$index $gated_net $gated_pins

    set tap_places [lmap net [lrange $tap_nets $first_tap end] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} break
        }
        pin_xy $iterm
    }]
    set span 0.0
    foreach a $tap_places {
        foreach b $tap_places {
            set span [expr {max($span, [distance $a $b])}]
        }
    }
    set gate_cell [expr {$span > 60.0 ? "ICGx8DC_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_R"}]
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    puts [format "clock tree: gate %s, taps %.1f um apart, %s" [$gate getName] $span $gate_cell]
    incr index
}

# UNGATED BRANCH
# A buffer at the centre of the ungated registers stands in for the clock gates. BUFx10 has
# about their delay, and a larger one clocks these registers ahead of the gated ones.
set ungated [clock_buffer BUFx10_ASAP7_75t_R clkbuf_ungated \
                 [centre [lmap pin $register_pins {pin_xy $pin}]] $trunk $register_pins]
branch_taps ungated $ungated $register_pins

# SRAM BRANCH
# Each side of the bank gets a buffer beside the port and a repeater at the foot of its
# channel, level with the tag SRAMs, and each pair of SRAM clock pins a buffer between them.
# Every pair hangs on the repeater, since the tag pairs on the long net from the port made the
# far data SRAMs 12 ps later at FF.
set side 0
foreach {place group} [pin_groups $sram_pins 2] {
    set side_net [clock_buffer BUFx24_ASAP7_75t_L clkbuf_sram_$side \
                      [list $port_x [expr {$port_y + 2.0}]] $clock_net {}]
    set pairs [lmap {pair_place pair_pins} [pin_groups $group [expr {[llength $group] / 2}]] {
        list $pair_place $pair_pins
    }]
    set pairs [lsort -real -index {0 1} $pairs]
    set foot [lindex $pairs 0 0 1]
    set repeater_net [clock_buffer BUFx24_ASAP7_75t_L clkbuf_sram_${side}_up \
                          [list [lindex $place 0] $foot] $side_net {}]
    set pair 0
    foreach pair_entry $pairs {
        lassign $pair_entry pair_place pair_pins
        clock_buffer BUFx12f_ASAP7_75t_L clkbuf_sram_${side}_$pair $pair_place $repeater_net \
            $pair_pins
        puts [format "clock tree: SRAM buffer %d %d at %.1f %.1f, %d SRAMs" $side $pair \
                  {*}$pair_place [llength $pair_pins]]
        incr pair
    }
    incr side
}
detailed_placement
global_connect

# LEAVES
# Clock wires are estimated on M5, where the tree is routed. The skew bound comes from the
# router's settings, since the tree builder would otherwise trade skew for slack.
set_wire_rc -clock -layer M5
set cts_arguments {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_arguments $::env(CTS_ARGS)
}
set leaf_buffers [lmap size {2 3 4f 6f 8 10 12f 16f} {string cat BUFx $size _ASAP7_75t_R}]
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $leaf_buffers \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none {*}$cts_arguments

# TIMING WITH THE TREE
# The SDC is read again so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
