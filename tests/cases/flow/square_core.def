VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN square_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 21330 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- cell_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- cell_1 SDFHx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
