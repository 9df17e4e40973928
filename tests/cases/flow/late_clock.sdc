create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
