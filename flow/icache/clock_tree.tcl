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

# TIMING WITH THE TREE
# The SDC is read again so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# DIVIDED CLOCK
# ctrl_clk enters at a port of its own, edge-aligned with clk, but its small tree reaches its
# registers hundreds of picoseconds ahead of the registers of clk, whose tree is balanced to
# the banks' own latency. A chain of buffers at its port delays it to the mean arrival of clk
# at the slow corner, so that paths between the two stay synchronous.
proc delay_clock {port master} {
    set target [mean_clock_arrival $master ss]
    set net [[$::block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {$iterm} }]
    lassign [[$::block findBTerm $port] getFirstPinLocation] found x y
    set index 0
    while {[mean_clock_arrival $port ss] < $target - 10.0 && $index < 60} {
        set buffer [odb::dbInst_create $::block \
                        [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clkbuf_${port}_delay_$index]
        set output [odb::dbNet_create $::block clknet_${port}_delay_$index]
        $output setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        incr index
        estimate_parasitics -placement
    }
    global_connect
    puts [format "clock tree: %s delayed by %d buffers to %.1f ps, %s at %.1f ps" $port $index \
              [mean_clock_arrival $port ss] $master $target]
}

delay_clock ctrl_clk clk
detailed_placement
estimate_parasitics -placement
