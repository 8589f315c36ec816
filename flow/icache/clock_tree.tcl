# BANK TRUNK
# The banks' clk pins are reached by a buffered trunk along the spine, built here by hand: a
# root beside the clk pin, a driver in the middle of the spine, one for each half and a tap
# under each bank column. A column tap drives a buffer below the pin of the south bank and,
# over that bank on M7, one in the channel below the pin of the north bank. The top's own
# registers get trees of their own below, balanced to the banks by delay cells.
set trunk_y 38.0
set spine_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set trunk_cells {}
set trunk_nets {}

proc micron_location {x y} {
    list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# A clock buffer placed at x y (um), fed from input, that drives a net of its own with the given
# loads moved onto it
proc clock_buffer {name net_name master x y input {loads {}}} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[micron_location $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_buffer {name master x y input} {
    set inst [clock_buffer clktrunk_$name clknet_trunk_$name [[ord::get_db] findMaster $master] \
                  $x $y $input]
    set net [[$inst findITerm Y] getNet]
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    return $net
}

set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root [trunk_buffer root BUFx16f_ASAP7_75t_R [ord::dbu_to_microns $pin_x] 2.0 $clock_net]
set middle [trunk_buffer middle BUFx24_ASAP7_75t_R $spine_middle $trunk_y $root]

# Bank pins by column, west to east
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    dict lappend columns [expr {round([ord::dbu_to_microns $x])}] $pin
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "expected four bank columns, found [llength $column_xs]"
}

foreach half {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set half_net [trunk_buffer $half BUFx24_ASAP7_75t_R $half_x $trunk_y $middle]
    foreach column_x $pair {
        set tap [trunk_buffer tap_$column_x BUFx24_ASAP7_75t_R $column_x $trunk_y $half_net]
        foreach pin [dict get $columns $column_x] {
            lassign [$pin getAvgXY] found x y
            set y [ord::dbu_to_microns $y]
            set bank [[$pin getInst] getName]
            $pin disconnect
            set net [trunk_buffer $bank BUFx12f_ASAP7_75t_R $column_x [expr {$y - 4.0}] $tap]
            $pin connect $net
        }
    }
}
detailed_placement

# The trunk keeps the layers' own width: the router writes wider wires on M2 to M7 as taper,
# since the cuts under them would have to be as wide, so a wide rule would only mislead the
# tree builder's estimates. Where the router can keep single nets on M6 and M7, its hook does.
if {[info exists ::env(CLOCK_TRUNK_HOOK)] && $::env(CLOCK_TRUNK_HOOK) ne ""} {
    set trunk_net_names [lmap net $trunk_nets {$net getName}]
    source $::env(CLOCK_TRUNK_HOOK)
}
global_connect

# CONTROL CLOCK SINKS
# ctrl_clk's registers are set aside while the tree of clk is built, and get a tree of their own below
set control_port [$block findBTerm ctrl_clk]
set control_pins {}
foreach iterm [[$control_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend control_pins $iterm
        $iterm disconnect
    }
}

# REGISTER TREE
# The top's registers hang on nets of their own, and the tree builder builds on those alone.
# Given the whole clock, it delayed the trunk itself to balance the banks by their view's
# latency range. A buffer on the trunk root's net drives two more beside the pin: one feeds the
# clock gates, and the other, a twin that stands in for a gate, the ungated registers, so that
# the two kinds can be balanced by delay cells.
proc root_buffer {name master x y input loads} {
    clock_buffer $name clknet_$name [[ord::get_db] findMaster $master] $x $y $input $loads
}

set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq [$block findInst clktrunk_root]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
set gated_nets [lmap pin $gate_pins {[[$pin getInst] findITerm GCLK] getNet}]
set gated_pins {}
foreach net $gated_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated_pins $iterm
        }
    }
}
set pin_x_um [ord::dbu_to_microns $pin_x]
set register_root [root_buffer clkroot_registers BUFx16f_ASAP7_75t_R [expr {$pin_x_um + 3.0}] 2.0 \
                       $root {}]
set gate_root [root_buffer clkroot_gates BUFx16f_ASAP7_75t_R [expr {$pin_x_um + 6.0}] 2.0 \
                   [[$register_root findITerm Y] getNet] $gate_pins]
set ungated_root [root_buffer clkroot_ungated BUFx16f_ASAP7_75t_R [expr {$pin_x_um + 9.0}] 2.0 \
                      [[$register_root findITerm Y] getNet] $register_pins]
set tree_nets [concat [[$gate_root findITerm Y] getNet] [[$ungated_root findITerm Y] getNet] $gated_nets]
detailed_placement
global_connect
estimate_parasitics -placement

# Clock wires are estimated on M5, where the tree is routed. The skew bound comes from the
# router's settings, since the tree builder would otherwise trade skew for slack.
set_wire_rc -clock -layer M5
set cts_arguments {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_arguments $::env(CTS_ARGS)
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none {*}$cts_arguments

# BALANCE WITH THE BANKS
# Delay cells bring the gated registers to the ungated ones, and then the top's mean to the
# mean of the banks' registers plus a few picoseconds, at SS and FF. The banks' mean is each
# pin's arrival plus the latency that the bank's view session wrote beside the view. The top's
# registers capture the windows from the banks and launch the banks' inputs, so they are better
# a little late than early.
proc late_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    scan [string range $text $at+[string length $head] end] %f:%f early late
    return $late
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc pins_mean {pins corner} {
    mean_of [lmap pin $pins {late_arrival [get_pins [[$pin getInst] getName]/CLK] $corner clk}]
}

proc bank_register_mean {corner latency} {
    set arrivals {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend arrivals [expr {[late_arrival [get_pins [$inst getName]/clk] $corner clk] + $latency}]
        }
    }
    mean_of $arrivals
}

set bank_folder [file dirname [lindex $::env(MACRO_LIB_FILES) 0]]
set bank_latency {}
foreach corner {ss ff} {
    set channel [open [file join $bank_folder icache_bank_$corner.latency] r]
    dict set bank_latency $corner [string trim [read $channel]]
    close $channel
}

proc worst {misses} {
    tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]
}

# Delay cells, one at a time, ahead of the early side at SS, kept while each brings the worse
# corner nearer. The misses command gives how much the first side is early at SS and FF.
proc add_delay_cells {name misses_command early_root late_root} {
    set cells {}
    set misses [{*}$misses_command]
    while {[llength $cells] < 12} {
        set target [expr {[lindex $misses 0] > 0 ? $early_root : $late_root}]
        set load [$target findITerm A]
        lassign [$load getAvgXY] found load_x load_y
        set input [$load getNet]
        set cell [clock_buffer clkdelay_${name}_[llength $cells] clknet_delay_${name}_[llength $cells] \
                      $::delay_master [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y] $input]
        set net [[$cell findITerm Y] getNet]
        $load disconnect
        $load connect $net
        estimate_parasitics -placement
        set after [{*}$misses_command]
        if {[worst $after] >= [worst $misses]} {
            $load disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $load connect $input
            estimate_parasitics -placement
            break
        }
        lappend cells $cell
        set misses $after
    }
    puts [format "clock tree: %d delay cells for %s, %.1f ps apart at SS and %.1f ps at FF" \
              [llength $cells] $name {*}$misses]
    return $cells
}

proc gate_misses {} {
    lmap corner {ss ff} {
        expr {[pins_mean $::gated_pins $corner] - [pins_mean $::register_pins $corner]}
    }
}

proc bank_misses {} {
    set all [concat $::register_pins $::gated_pins]
    lmap corner {ss ff} {
        expr {[bank_register_mean $corner [dict get $::bank_latency $corner]] + $::late_by
              - [pins_mean $all $corner]}
    }
}

unset_timing_derate
estimate_parasitics -placement
set late_by 5.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delay_cells [concat \
    [add_delay_cells gates gate_misses $ungated_root $gate_root] \
    [add_delay_cells banks bank_misses $register_root [$block findInst clktrunk_root]]]
detailed_placement
foreach inst [concat $trunk_cells $register_root $gate_root $ungated_root $delay_cells] {
    set_dont_touch [$inst getName]
}
foreach net $trunk_nets { set_dont_touch [$net getName] }

# CONTROL CLOCK TREE
# ctrl_clk must reach its registers when clk reaches the top's registers, at every corner. Its
# tree copies the path of clk to one register: the same cells in the same order, each as far
# from the one before as on that path, laid out in a zigzag beside the ctrl_clk pin. Each copy
# also drives copies of its model's other loads, and the model's last two cells are copied for
# each group of about 20 registers, so that every cell drives what its model drives.
proc clock_path_to {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return {} }
        set path [linsert $path 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

set arrivals {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    set arrival [late_arrival [get_pins [$inst getName]/CLK] ss clk]
    if {$arrival ne ""} { lappend arrivals [list $pin $arrival] }
}
set mean [mean_of [lmap entry $arrivals {lindex $entry 1}]]

# The model is the register behind buffers alone nearest 12 ps after the mean at SS. Routed
# beside the pin, away from the spine's traffic, the copy's nets come out shorter than the
# model's, and a copy of the mean register reached its registers 26, 12 and 3 ps early at SS,
# TT and FF. Routing the copy to its model's lengths overshot to 20, 30 and 36 ps late.
set model_offset 12.0
foreach entry [lsort -real -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean - $model_offset)}]}]] {
    set model [lindex $entry 0]
    set model_path [clock_path_to $model]
    if {[llength $model_path]} break
}
puts [format "clock tree: ctrl_clk copies the %d cells of clk to %s (%.1f ps, mean %.1f ps)" \
          [llength $model_path] [[$model getInst] getName] \
          [late_arrival [get_pins [[$model getInst] getName]/CLK] ss clk] $mean]

# Distance from each cell of the model path, or the clk pin, to the next cell's input
lassign [[$block findBTerm clk] getFirstPinLocation] found from_x from_y
set hops {}
foreach inst $model_path {
    lassign [[$inst findITerm A] getAvgXY] found x y
    lappend hops [ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]]
    lassign [[$inst findITerm Y] getAvgXY] found from_x from_y
}

# The other loads of each net of the model path, as {master dx dy} from the net's driver
proc side_loads {net on_path origin} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [$pin getInst] eq $on_path} continue
        set master [[$pin getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        lassign [$pin getAvgXY] found x y
        lappend loads [list $master [ord::dbu_to_microns [expr {$x - [lindex $origin 0]}]] \
                           [ord::dbu_to_microns [expr {$y - [lindex $origin 1]}]]]
    }
    return $loads
}
lassign [[$block findBTerm clk] getFirstPinLocation] found from_x from_y
set side {}
foreach inst $model_path {
    lappend side [side_loads [[$inst findITerm A] getNet] $inst [list $from_x $from_y]]
    lassign [[$inst findITerm Y] getAvgXY] found from_x from_y
}

# Zigzag inside a box beside the ctrl_clk pin
lassign [$control_port getFirstPinLocation] found x y
set x [ord::dbu_to_microns $x]
set y [ord::dbu_to_microns $y]
set box {2.0 30.0 150.0 76.0}
set east 1
set up 1
set input [$control_port getNet]
set control_cells {}
set control_nets {}
proc control_cell {master input x y} {
    set index [llength $::control_cells]
    set cell [clock_buffer clkctrl_$index clknet_ctrl_$index $master $x $y $input]
    set net [[$cell findITerm Y] getNet]
    lappend ::control_cells $cell
    lappend ::control_nets $net
    return $net
}

# Copies of the model's side loads, with their outputs open, so that each copied cell drives
# what its model drives
# A side load keeps its distance from the copied cell: where its model's offset would leave the
# spine, the copy takes the mirrored offset.
proc load_cell {master input from_x from_y dx dy} {
    set x [expr {$from_x + $dx}]
    if {$x < 2.0 || $x > 789.0} { set x [expr {$from_x - $dx}] }
    set y [expr {$from_y + $dy}]
    if {$y < 2.0 || $y > 76.0} { set y [expr {$from_y - $dy}] }
    set x [expr {max(2.0, min(789.0, $x))}]
    set y [expr {max(2.0, min(76.0, $y))}]
    set cell [odb::dbInst_create $::block $master clkctrl_load_[llength $::load_cells]]
    [$cell findITerm A] connect $input
    $cell setLocation {*}[micron_location $x $y]
    $cell setPlacementStatus PLACED
    lappend ::load_cells $cell
}
set load_cells {}
set from_x $x
set from_y $y

# The copy repeats the model's last shared stage once. Its nets route straighter than the
# model's, which cross the spine's traffic, and without the repeat its registers came out 41,
# 32 and 25 ps early at SS, TT and FF, about 8% at every corner, which is one such stage.
set stages [lrange $model_path 0 end-2]
set stage_hops [lrange $hops 0 end-2]
set stage_sides [lrange $side 0 end-2]
lappend stages [lindex $stages end]
lappend stage_hops [lindex $stage_hops end]
lappend stage_sides [lindex $stage_sides end]
foreach inst $stages hop $stage_hops loads $stage_sides {
    set room [expr {$east ? [lindex $box 2] - $x : $x - [lindex $box 0]}]
    set step_x [expr {min($hop, $room)}]
    set x [expr {$x + ($east ? $step_x : -$step_x)}]
    set step_y [expr {$hop - $step_x}]
    if {$step_y > 0} {
        set east [expr {!$east}]
        set room [expr {$up ? [lindex $box 3] - $y : $y - [lindex $box 1]}]
        if {$step_y > $room} { set up [expr {!$up}] }
        set y [expr {$y + ($up ? $step_y : -$step_y)}]
    }
    set x [expr {max([lindex $box 0], min([lindex $box 2], $x))}]
    set y [expr {max([lindex $box 1], min([lindex $box 3], $y))}]
    foreach load $loads {
        lassign $load master dx dy
        load_cell $master $input $from_x $from_y $dx $dy
    }
    set from_x $x
    set from_y $y
    set input [control_cell [$inst getMaster] $input $x $y]
}

# Leaves: the registers in groups of about 20, sorted by height, each behind a copy of the
# model's last two cells, the second beside the registers
set groups [expr {max(1, round([llength $control_pins] / 20.0))}]
set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $control_pins]
set per_group [expr {int(ceil([llength $sorted] / double($groups)))}]
set last_hop [lindex $hops end]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
        lassign [$pin getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set leaf_x [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]]
    set leaf_y [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
    set branch [control_cell [[lindex $model_path end-1] getMaster] $input \
                    [expr {$leaf_x + $last_hop}] $leaf_y]
    set leaf [control_cell [[lindex $model_path end] getMaster] $branch $leaf_x $leaf_y]
    foreach pin $members { $pin connect $leaf }
}
detailed_placement
foreach inst [concat $control_cells $load_cells] { set_dont_touch [$inst getName] }

foreach net $control_nets { set_dont_touch [$net getName] }
global_connect
estimate_parasitics -placement

# TIMING WITH THE TREE
# The SDC is read again so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "clock tree: ctrl_clk registers at %.1f ps, clk's at %.1f ps" \
          [mean_clock_arrival ctrl_clk ss] [mean_clock_arrival clk ss]]
