# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set stage $::env(STAGE)
read_def [file join $::env(RESULTS_DIR) $stage.def]

# PICTURE
# Macros, pins and the wires, without the supply grid. Single cells are under a pixel at this
# width, so the placed design shows the placement density instead.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$stage eq "3_place"} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 640 {*}$options [file join $::env(RESULTS_DIR) reports $stage.png]

# CLOCK PICTURE
# The routed clock nets alone, over the macros and cells
if {$stage eq "6_final"} {
    save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Reset false} \
        [file join $::env(RESULTS_DIR) reports ${stage}_clock.png]
}
