# PORTS
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L

# CHAINS
set SCAN_CHAINS 16
set CORE_CLOCK_PORT clk
set REGISTER_CLOCK_PORT reg_clk ;# alone on the last chain
set SCAN_BALANCE 10.0           ;# longest over shortest core chain, percent
set SCAN_TILE 15.0              ;# flops of one clock-gate branch in a tile stay together
set SCAN_CUT_SLACK 2.0          ;# percent of a chain that a cut may move to a branch boundary
set RESET_PORTS {rst_n reg_rst_n}
