# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the clock net here and joined to the register
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
puts "clock tree: [llength $sram_pins] SRAM clock pins set aside"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed. The skew bound comes from the
# router's settings, since the tree builder would otherwise trade skew for slack.
set_wire_rc -clock -layer M5
set cts_arguments {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_arguments $::env(CTS_ARGS)
}
clock_tree_synthesis -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -apply_ndr none {*}$cts_arguments

# The nets of the tree that are never gated, found from the clock port through buffers and
# inverters alone
proc ungated_tree_nets {port} {
    set nets {}
    set front [list [[$::block findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the nearest leaf buffer.
# It is fed from two levels above that leaf, so that the SRAM is clocked about two buffer
# delays ahead of the registers: that covers the SRAMs' 50 ps of hold at their inputs, where
# hold buffers in thousands had overflowed the channels, and gives the tag reads the time.
# Sharing the leaves themselves put eight SRAMs on one net, 470 ps behind the registers.
proc tree_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaf_buffers {}
foreach net [ungated_tree_nets clk] {
    if {![drives_registers $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaf_buffers [$iterm getInst]
        }
    }
}
if {[llength $sram_pins] && ![llength $leaf_buffers]} {
    error "no leaf of the clock tree reaches a register"
}

set index 0
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set input_net [tree_net_above [[$nearest findITerm A] getNet] 2]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin, on the channel side of the macro
    set inst [$pin getInst]
    set bounds [$inst getBBox]
    set side [expr {abs($x - [$bounds xMin]) < abs($x - [$bounds xMax]) ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * [ord::microns_to_dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s from %s, %.1f um from its leaf" [$inst getName] \
              [$input_net getName] [ord::dbu_to_microns $nearest_distance]]
    incr index
}
global_connect

# TIMING WITH THE TREE
# The SDC is read again so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
