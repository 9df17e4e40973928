# CLOCKS

# The core period in ps. A speed grade gives its own in CORE_PERIOD_PS, as a
# variable of the sign-off's mode or from make's environment; without it the
# period is the specification's 1,111 ps.
if {[info exists CORE_PERIOD_PS]} {
    set core_period $CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1111
}
set register_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Functional mode: the scan muxes pass data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
# The pattern takes the 256x34 RAMs of the parity derivative as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x3? */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x3? */fakeregfile_128x64}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set core_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $register_period}]

# REGISTRATION AND BACKEND WRITE

set west_inputs [get_ports {rast_valid rast_data* be_valid be_tile* be_quad* be_seq* be_mask* be_data*}]
set west_outputs [get_ports {rast_ready be_ready}]
set_input_delay {*}$core_clock -max 445 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 445 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# TEXTURE REQUEST AND RETURN

set east_inputs [get_ports {tex_req_valid tex_req_id* tex_req_tile* tex_req_quad* tex_req_version*}]
set east_outputs [get_ports {tex_req_ready tex_rsp_valid tex_rsp_id* tex_rsp_data*}]
set_input_delay {*}$core_clock -max 610 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 610 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# L2 FILL AND EVICT

set north_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_data* l2_evict_ready}]
set north_outputs [get_ports {l2_req_valid l2_req_tile* l2_fill_ready l2_evict_valid l2_evict_tile* l2_evict_data*}]
set_input_delay {*}$core_clock -max 555 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 555 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# REGISTER PORT

set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 4500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# The request, address and data cross into the core on two-flop synchronizers
# and are held stable, and the acknowledge and read data come back the same
# way. Each crossing is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# CORE RESET AND SCAN

# Chain 15 holds the reg_clk domain and chains 0 to 14 the core.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$core_clock -max $core_budget $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_clock -max $register_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max $register_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
