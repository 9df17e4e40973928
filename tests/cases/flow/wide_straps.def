VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20250 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 20250 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 316 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M7 2000 + SHAPE STRIPE ( 3000 0 ) ( 3000 20250 )
    NEW M7 2000 + SHAPE STRIPE ( 13000 0 ) ( 13000 20250 )
    NEW M6 1000 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
- VSS + USE GROUND
  + ROUTED M7 2000 + SHAPE STRIPE ( 8000 0 ) ( 8000 20250 )
    NEW M6 1000 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 ) ;
END SPECIALNETS
END DESIGN
