# CLOCK TREE
set CLOCK_WIRE_LAYER M5
set TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
set TREE_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set MACRO_CLOCK_PINS {clk rclk wclk}
set MACRO_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set MACRO_CLOCK_COUNT 28
set GATE_SPAN 30.0               ;# um, widest spread of one clock gate's flops
set CLOCK_CELL_PADDING 2         ;# sites each side of a clock buffer or gate
set QUADRANT_TOLERANCE 20        ;# ps between the mean flop latencies of the quadrants
set QUADRANT_SAMPLES 300
set QUADRANT_STEPS 12
set QUADRANT_DELAY_BUFFER BUFx2_ASAP7_75t_SL
set INSERTION_LIMIT 350          ;# ps at SS with OCV, every sink
set INSERTION_AIM 300

# REPAIR AFTER THE TREE
set SETUP_MARGIN 10              ;# ps
set HOLD_MARGIN 15               ;# ps, at both corners
set CLOCK_REPORT clock_tree.rpt
