source [file join [file dirname [info script]] common.tcl]
read_checkpoint 3_2_scan_stitch
estimate_parasitics -placement

# REPAIR
# scan_en is held at 0 by case analysis in functional mode, and repair leaves such a net
# unbuffered. The case is lifted while slew and load are repaired, so that its 1,500 loads get
# a buffer tree. Timing repair rebuilds and resizes logic, so slew and load are repaired once
# more behind it.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# Every port gets a buffer of its own at its pin, which sign-off asks of each switching port
buffer_ports
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin 0
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable

# LEGALIZATION
# No improve_placement behind it: at the top its swaps stretched the long buffered wires of the
# spine, and left 45 slew misses where legalization alone leaves none.
detailed_placement
check_placement

write_checkpoint 3_place
write_verilog [file join $results_dir 3_place.v]
