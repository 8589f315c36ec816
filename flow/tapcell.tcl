source [file join [file dirname [info script]] common.tcl]
read_checkpoint 2_2_scan_swap

# TAPS
# Rows stop 2 um short of every macro, which keeps that ring free of cells and leaves the
# macro pins reachable. Taps every 25 um keep each cell well inside sign-off's 30 um.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

write_checkpoint 2_3_tapcell
