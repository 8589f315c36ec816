source [file join [file dirname [info script]] common.tcl]
read_checkpoint 5_1_grt

# DETAILED ROUTE
# M1 holds the cells' pins and rails, so wires start on M2 and reach M1 only at pins
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc [file join $reports_dir 5_2_route_drc.rpt] -verbose 1

write_checkpoint 5_2_route
