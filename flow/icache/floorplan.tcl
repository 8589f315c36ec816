source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design icache
read_constraints
read_dont_use

# OUTLINE
# Four banks of 186.192 um across, with channels of 11.664 um between them and 6.048 um at
# either edge, make 791.856 um. Bank x positions are then multiples of 0.432 um, so the banks'
# M5 pins sit on the top's M5 tracks and their edges on whole sites. Up, the 2:1 outline
# gives 395.82 um (1,466 rows): two bank rows of 149.04 um with an 11.88 um channel between
# them, 5.94 um at the north edge, and the remaining 79.92 um for the spine along the south
# edge. The spine is three times what its logic needs, because the banks were made wider
# and shorter to keep their own 54% and the die keeps its 2:1 shape.
set width 791.856
set height 395.82

# The rows stop one row short of the north and south edges, so that no supply rail lies on
# the die's edge, where its vias would be dropped
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 0.27 $width [expr {$height - 0.27}]]
source [file join $platform openRoad make_tracks.tcl]

# BANKS
# Bank i serves color i: banks 0 to 3 form the south row from west to east, 4 to 7 the north
# row. None is flipped, so every bank has its pins on its south edge, facing the spine.
set bank_width 186.192
set bank_height 149.04
set edge_x 6.048
set channel_x 11.664
set spine_height 79.92
set channel_y 11.88
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {^u_bank(\d)$} [$inst getName] -> bank]} continue
    set x [expr {$edge_x + ($bank % 4) * ($bank_width + $channel_x)}]
    set y [expr {$spine_height + ($bank / 4) * ($bank_height + $channel_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    incr placed
}
if {$placed != 8} {
    error "found $placed banks, expected 8"
}

# PINS
# Wide interfaces leave on the south edge in the order of the core's front-end spine, west to
# east, with clock, reset and scan enable between the snoop and ITLB groups. AXI4-Lite and its
# clock and reset use the west edge beside the spine. Each bank's scan bits go to the side
# edge nearer its column, since the chain ports have a functional budget like every other
# port. Of the top's own chains, those of clk (32 to 35) go to the east edge, and the ctrl_clk
# chain (36), whose registers sit by the AXI4-Lite pins, to the west edge: on the east edge its
# scan output crossed the whole spine and missed its budget by 61 ps in one layout.
set groups [list \
    [get_ports {fill_*}] {0.01 0.33} \
    [get_ports {miss_*}] {0.33 0.40} \
    [get_ports {snoop_*}] {0.40 0.47} \
    [get_ports {clk rst_n scan_en}] {0.47 0.49} \
    [get_ports {itlb_*}] {0.49 0.56} \
    [get_ports {fetch_req_*}] {0.56 0.64} \
    [get_ports {fetch_rsp_*}] {0.64 0.99}]
set count 0
foreach {ports span} $groups {
    lassign $span from to
    set_io_pin_constraint -pin_names $ports \
        -region bottom:[expr {$from * $width}]-[expr {$to * $width}]
    incr count [llength $ports]
}

set west [get_ports {s_axi_* ctrl_clk ctrl_rst_n}]
set east {}
for {set bit 0} {$bit < 37} {incr bit} {
    set ports [get_ports [list scan_in\[$bit\] scan_out\[$bit\]]]
    if {$bit == 36 || ($bit < 32 && ($bit / 4) % 4 < 2)} {
        lappend west {*}$ports
    } else {
        lappend east {*}$ports
    }
}
set_io_pin_constraint -pin_names $west -region left:2-$spine_height
set_io_pin_constraint -pin_names $east -region right:2-$spine_height
incr count [expr {[llength $west] + [llength $east]}]
if {$count != [llength [get_ports *]]} {
    error "ports left out of the pin groups"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude top:*

write_checkpoint 2_1_floorplan
