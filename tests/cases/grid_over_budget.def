# Written by tests/cases/make_grid_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_over_budget ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 18 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 18 DO 277 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 207 STEP 48 LAYER M4 ;
TRACKS X 24 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( 7000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 9000 0 ) ( 9000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 11000 0 ) ( 11000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 13000 0 ) ( 13000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 15000 0 ) ( 15000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 17000 0 ) ( 17000 10000 )
    NEW M7 544 + SHAPE STRIPE ( 19000 0 ) ( 19000 10000 )
    NEW M6 288 + SHAPE STRIPE ( 0 2500 ) ( 20000 2500 )
    NEW M6 288 + SHAPE STRIPE ( 0 7500 ) ( 20000 7500 )
    NEW M6 0 + SHAPE STRIPE ( 5000 2500 ) VIA67_ARRAY
  ;
END SPECIALNETS
NETS 1 ;
- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
    NEW M3 ( 5000 1000 ) ( * 4000 )
    NEW M3 ( 5000 4000 ) RECT ( -9 -9 9 9 )
  ;
END NETS
END DESIGN
