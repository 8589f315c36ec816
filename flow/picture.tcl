# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) 3_place.def]

# PICTURE
# Macros, pins and the placement density, without the supply grid. Single cells are under a
# pixel at this width, so the density map shows where they sit.
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    [file join $::env(RESULTS_DIR) reports 3_place.png]
