# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "icache.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
    create_clock -name clk -period 1176 [get_ports clk]

    # ctrl_clk is clk divided by two outside the block, with rising edges aligned at the pins.
    # It is defined as a generated clock at its own port, so paths between the two are synchronous.
    create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]
} else {
    # The tester drives both clock pins with the same 10 ns clock while shifting
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# scan_en is held at 0 in functional mode and at 1 while shifting, so it needs no
# at-speed tree and each mode times only its own paths through the scan muxes.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
# While shifting, every port has 4 ns of the 10 ns cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]
set shift [expr {$mode eq "shift"}]

# Fetch requests
set budget [expr {$shift ? 4000 : 590}]
set ports [get_ports {fetch_req_valid fetch_req_va[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports fetch_req_ready]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# ITLB tag, one cycle after the request
set budget [expr {$shift ? 4000 : 640}]
set ports [get_ports {itlb_hit itlb_ptag[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports

# Fetch responses
set budget [expr {$shift ? 4000 : 530}]
set ports [get_ports {fetch_rsp_valid fetch_rsp_data[*] fetch_rsp_mask[*] fetch_rsp_replay}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# Miss requests and credits
set budget [expr {$shift ? 4000 : 470}]
set ports [get_ports miss_credit]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {miss_req_valid miss_req_id[*] miss_req_addr[*]}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# Fill beats and credits
set budget [expr {$shift ? 4000 : 470}]
set ports [get_ports {fill_valid fill_id[*] fill_half fill_data[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports fill_credit]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# Snoops and responses
set budget [expr {$shift ? 4000 : 470}]
set ports [get_ports {snoop_valid snoop_addr[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {snoop_ready snoop_rsp_valid snoop_rsp_hit}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports

# AXI4-Lite slave on ctrl_clk
set budget [expr {$shift ? 4000 : 940}]
set ports [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                      s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$control -max $budget $ports
set_input_delay {*}$control -min 0 $ports
set ports [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                      s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$control -max $budget $ports
set_output_delay {*}$control -min 0 $ports

# Resets, each on its own clock
set budget [expr {$shift ? 4000 : 470}]
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max $budget [get_ports ctrl_rst_n]
set_input_delay {*}$control -min 0 [get_ports ctrl_rst_n]

# Scan
set budget [expr {$shift ? 4000 : 470}]
set ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $budget $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $budget $ports
set_output_delay {*}$core -min 0 $ports
