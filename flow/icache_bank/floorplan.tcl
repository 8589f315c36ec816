source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design icache_bank
read_constraints
read_dont_use

# OUTLINE
# Across: four data macro columns (33.25 um), two channels of 26 um and a slot of 1.192 um
# between the column pairs, 186.192 um or 3448 sites. Channels of 21 um overflowed global
# routing at the macro pins (see the run records). Up: two data macro rows (93.6 um) over
# a south band for the tags, the logic and the pins. The height is set for 54% utilization
# once routed: 13,151 um2 of macros, about 1,600 um2 of cells and taps after placement
# (synthesis gives 875 um2, scan adds 110 and placement repair and taps the rest), 200 um2 of
# SRAM hold buffers (2,750 BUFx2) and 40 um2 of clock tree make 14,990 um2, or 54.0% of
# 27,750 um2 at 149.04 um. Heights are multiples of 2.16 um, so that rows (0.27 um) and
# the M4 tracks of the macro pins (0.048 um) line up at every macro edge.
set width 186.192
set height 149.04

# The rows stop one row short of the north and south edges, so that no supply rail lies on
# the die's edge, where its vias would be dropped
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 0.27 $width [expr {$height - 0.27}]]
source [file join $platform openRoad make_tracks.tcl]

# DATA MACROS
# Half 0 of every way faces the west channel and half 1 the east one, so each channel does
# its own 4:1 way select. Pins are on the macros' west edge, so the column west of each
# channel is mirrored (MY). Ways 0 and 1 sit west of their channel, ways 2 and 3 east of it,
# the odd way in the north row, which ends at the north edge.
set data_width 33.25
set data_height 46.8
set channel_width 26.0
set column_x [list 0.0 \
                  [expr {$data_width + $channel_width}] \
                  [expr {$width - 2 * $data_width - $channel_width}] \
                  [expr {$width - $data_width}]]
set column_orient {MY R0 MY R0}

# The rows are three M4 tracks apart. Abutted, the router's wires to the lowest pin of each
# north macro broke M4 spacing to the obstruction of the macro below.
set row_gap 0.144
set south_row_y [expr {$height - 2 * $data_height - $row_gap}]

# Macros are placed through the database, because place_macro keeps a macro inside the core
# and the north row reaches past it to the die's edge. A strip left free above the macros
# drew the wires between the channels and overflowed global routing.
proc place_block {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus LOCKED
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {g_way\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]\.u_data} [$inst getName] -> way half]} continue
    set column [expr {2 * $half + $way / 2}]
    set y [expr {$south_row_y + ($way % 2) * ($data_height + $row_gap)}]
    place_block $inst [lindex $column_x $column] $y [lindex $column_orient $column]
    incr placed
}
if {$placed != 8} {
    error "found $placed data macros, expected 8"
}

# TAG MACROS
# Stacks of two below the data columns, pins facing the channel mouths like the columns
# above them. Fetch tags sit at the inner sides of the two channels, near the compare and the
# way select of both halves; snoop tags at the outer sides.
set tag_width 14.63
set tag_height 6.0
set tag_top_y [expr {$south_row_y - 2.16 - $tag_height}]
set tag_pitch 6.96

# The checker of static drop takes a macro's current at its centre, which the tag macros reach
# over their 0.096 um M4 supply rails from the nearest M5 straps. With each tag centred under a
# pair of the grid's straps (VSS from 1.44 um and VDD from 1.632 um, 0.12 um wide, every
# 5.4 um; see the grid script), the rails carry it a tenth of a micron instead of up to 2.7 um,
# which dropped 0.705% of the supply against the 0.5% allowed. A tag moves to the pair centre
# on the side away from its channel, or toward the channel where that is under 1 um.
set strap_pair_x 1.596
set strap_pitch 5.4
proc strap_centred {x width toward} {
    set centre [expr {$x + $width / 2.0}]
    set below [expr {$::strap_pair_x + floor(($centre - $::strap_pair_x) / $::strap_pitch) * $::strap_pitch}]
    set above [expr {$below + $::strap_pitch}]
    set near [expr {$toward > 0 ? $above : $below}]
    set far [expr {$toward > 0 ? $below : $above}]
    set target [expr {abs($near - $centre) < 1.0 ? $near : $far}]
    # On the 0.054 um site grid, so that the rows beside it end on a whole site
    return [expr {round(($target - $width / 2.0) / 0.054) * 0.054}]
}
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {g_way\\?\[(\d)\\?\]\.u_(fetch|snoop)_tag} [$inst getName] -> way kind]} continue
    if {$kind eq "fetch"} {
        set column [expr {$way < 2 ? 1 : 2}]
    } else {
        set column [expr {$way < 2 ? 0 : 3}]
    }
    set x [lindex $column_x $column]
    if {[lindex $column_orient $column] eq "MY"} {
        set x [expr {$x + $data_width - $tag_width}]
    }
    # Pins face the channel: east in a mirrored column, west in the others
    set toward [expr {[lindex $column_orient $column] eq "MY" ? 1 : -1}]
    set x [strap_centred $x $tag_width $toward]
    set y [expr {$tag_top_y - ($way % 2) * $tag_pitch}]
    place_block $inst $x $y [lindex $column_orient $column]
    puts [format "floorplan: %s at x %.3f, centre %.3f" [$inst getName] $x [expr {$x + $tag_width / 2.0}]]
    incr placed
}
if {$placed != 8} {
    error "found $placed tag macros, expected 8"
}

# PINS
# All on the south edge on M5, facing the top's spine. West to east: the fill beat, which
# feeds both channels; the narrow request, snoop, commit and allocation inputs with clock,
# reset and scan; the window and results, which leave from the rotate.
set fill [get_ports {fill_*}]
set control [get_ports {clk rst_n scan_* req_* tag_* snp_valid snp_set* snp_tag* commit_* alloc_* flush}]
set results [get_ports {win_* ret_* snp_hit}]
if {[llength $fill] + [llength $control] + [llength $results] != [llength [get_ports *]]} {
    error "ports left out of the pin groups"
}
set_io_pin_constraint -pin_names $fill -region bottom:2-[expr {0.4 * $width}]
set_io_pin_constraint -pin_names $control -region bottom:[expr {0.4 * $width}]-[expr {0.6 * $width}]
set_io_pin_constraint -pin_names $results -region bottom:[expr {0.6 * $width}]-[expr {$width - 2}]

# The grid's M5 strap pairs (pitch 5.4 um from 1.5 um, 0.312 um wide) run down to the south
# edge, so pins keep 0.3 um clear of each pair. Pins on the straps shorted them at routing.
set strap_gaps {}
for {set x 1.5} {$x < $width} {set x [expr {$x + 5.4}]} {
    lappend strap_gaps -exclude bottom:[expr {$x - 0.3}]-[expr {$x + 0.612}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:* {*}$strap_gaps

write_checkpoint 2_1_floorplan
