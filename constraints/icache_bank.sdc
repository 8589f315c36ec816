# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "icache_bank.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
    create_clock -name clk -period 1176 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# SCAN ENABLE
# scan_en is held at 0 in functional mode and at 1 while shifting, so it needs no
# at-speed tree and each mode times only its own paths through the scan muxes.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The top buffers every bank pin next to the pin, as it does its own ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
# Of the 1176 ps cycle, 1141 ps remain after the setup uncertainty. Transport across the
# top is taken at 0.45 ps/um (buffered on M6 and M7 at SS) and the top's registers at
# 125 ps from clock to output (RVT scan flop). Sums carry the 5% late derate.
# While shifting, every port has 4 ns of the 10 ns cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set shift [expr {$mode eq "shift"}]

# Inputs, all registered at the bank's pins. The latest arrive from the top's F1 logic
# (reuse compare of VA[47:6] and bank select, about 150 ps) or cross the top to the far
# banks (fill beat to bank 7, about 1000 um): (125 + 150 + 450) x 1.05 = 761 ps, so the top
# gets 800 ps and the bank keeps 341 ps for the pin buffer, the wire to its register and setup.
set budget [expr {$shift ? 4000 : 800}]
set ports [get_ports {req_valid req_set[*] req_word[*] req_reuse tag_hit tag_ptag[*]
                      snp_valid snp_set[*] snp_tag[*]
                      fill_valid fill_way[*] fill_half fill_set[*] fill_data[*]
                      commit_valid commit_way[*] commit_set[*] commit_tag[*] commit_keep
                      alloc_valid alloc_way[*] alloc_set[*] flush rst_n}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports

# Window. win_data and win_mask leave combinationally in F4, from the line register through
# the four-level rotate and the zeroing of banks without a window, and must reach the top's
# response register in the same cycle. The top needs about 1000 um of transport (bank 4 to the
# fetch data pins, 450 ps), the OR of the eight windows (three levels, 75 ps) and the
# register's setup (40 ps): (450 + 75 + 40) x 1.05 = 593 ps, so the top gets 600 ps. The bank
# keeps 541 ps for clock to output (125 ps), four AO22 levels (280 ps), the zeroing AND (30 ps)
# and the pin buffer (40 ps): 475 x 1.05 = 499 ps.
set budget [expr {$shift ? 4000 : 600}]
set ports [get_ports {win_data[*] win_mask[*]}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# Fetch outcome and snoop hit, straight from registers. The top ORs and transports them
# before its own registers (the fill unit allocates on ret_miss in F4), so the bank keeps
# 241 ps for clock to output and the pin buffer: (125 + 40) x 1.05 = 173 ps.
set budget [expr {$shift ? 4000 : 900}]
set ports [get_ports {ret_hit ret_miss ret_way[*] snp_hit}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# Scan
set budget [expr {$shift ? 4000 : 800}]
set ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set budget [expr {$shift ? 4000 : 900}]
set ports [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports
