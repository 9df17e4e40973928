VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN late_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10800 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
- chain_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- chain_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- chain_2 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- chain_3 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- chain_4 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
- chain_5 BUFx2_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
- chain_6 BUFx2_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
- chain_7 BUFx2_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
- chain_8 BUFx2_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
- chain_9 BUFx2_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
- chain_10 BUFx2_ASAP7_75t_L + PLACED ( 11880 0 ) N ;
- chain_11 BUFx2_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
- chain_12 BUFx2_ASAP7_75t_L + PLACED ( 14040 0 ) N ;
- chain_13 BUFx2_ASAP7_75t_L + PLACED ( 15120 0 ) N ;
- chain_14 BUFx2_ASAP7_75t_L + PLACED ( 16200 0 ) N ;
- chain_15 BUFx2_ASAP7_75t_L + PLACED ( 17280 0 ) N ;
- chain_16 BUFx2_ASAP7_75t_L + PLACED ( 18360 0 ) N ;
- chain_17 BUFx2_ASAP7_75t_L + PLACED ( 19440 0 ) N ;
- chain_18 BUFx2_ASAP7_75t_L + PLACED ( 20520 0 ) N ;
- chain_19 BUFx2_ASAP7_75t_L + PLACED ( 21600 0 ) N ;
- chain_20 BUFx2_ASAP7_75t_L + PLACED ( 22680 0 ) N ;
- chain_21 BUFx2_ASAP7_75t_L + PLACED ( 23760 0 ) N ;
- chain_22 BUFx2_ASAP7_75t_L + PLACED ( 24840 0 ) N ;
- chain_23 BUFx2_ASAP7_75t_L + PLACED ( 25920 0 ) N ;
- chain_24 BUFx2_ASAP7_75t_L + PLACED ( 27000 0 ) N ;
- chain_25 BUFx2_ASAP7_75t_L + PLACED ( 28080 0 ) N ;
- chain_26 BUFx2_ASAP7_75t_L + PLACED ( 29160 0 ) N ;
- chain_27 BUFx2_ASAP7_75t_L + PLACED ( 30240 0 ) N ;
- chain_28 BUFx2_ASAP7_75t_L + PLACED ( 31320 0 ) N ;
- chain_29 BUFx2_ASAP7_75t_L + PLACED ( 32400 0 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 33480 0 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 32 ;
- clk ( PIN clk ) ( chain_0 A ) ;
- tap_0 ( chain_0 Y ) ( chain_1 A ) ;
- tap_1 ( chain_1 Y ) ( chain_2 A ) ;
- tap_2 ( chain_2 Y ) ( chain_3 A ) ;
- tap_3 ( chain_3 Y ) ( chain_4 A ) ;
- tap_4 ( chain_4 Y ) ( chain_5 A ) ;
- tap_5 ( chain_5 Y ) ( chain_6 A ) ;
- tap_6 ( chain_6 Y ) ( chain_7 A ) ;
- tap_7 ( chain_7 Y ) ( chain_8 A ) ;
- tap_8 ( chain_8 Y ) ( chain_9 A ) ;
- tap_9 ( chain_9 Y ) ( chain_10 A ) ;
- tap_10 ( chain_10 Y ) ( chain_11 A ) ;
- tap_11 ( chain_11 Y ) ( chain_12 A ) ;
- tap_12 ( chain_12 Y ) ( chain_13 A ) ;
- tap_13 ( chain_13 Y ) ( chain_14 A ) ;
- tap_14 ( chain_14 Y ) ( chain_15 A ) ;
- tap_15 ( chain_15 Y ) ( chain_16 A ) ;
- tap_16 ( chain_16 Y ) ( chain_17 A ) ;
- tap_17 ( chain_17 Y ) ( chain_18 A ) ;
- tap_18 ( chain_18 Y ) ( chain_19 A ) ;
- tap_19 ( chain_19 Y ) ( chain_20 A ) ;
- tap_20 ( chain_20 Y ) ( chain_21 A ) ;
- tap_21 ( chain_21 Y ) ( chain_22 A ) ;
- tap_22 ( chain_22 Y ) ( chain_23 A ) ;
- tap_23 ( chain_23 Y ) ( chain_24 A ) ;
- tap_24 ( chain_24 Y ) ( chain_25 A ) ;
- tap_25 ( chain_25 Y ) ( chain_26 A ) ;
- tap_26 ( chain_26 Y ) ( chain_27 A ) ;
- tap_27 ( chain_27 Y ) ( chain_28 A ) ;
- tap_28 ( chain_28 Y ) ( chain_29 A ) ;
- tap_29 ( chain_29 Y ) ( flop CLK ) ;
- d ( PIN d ) ( flop D ) ( flop SI ) ( flop SE ) ;
END NETS
END DESIGN
