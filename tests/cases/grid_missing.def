# Written by tests/cases/make_grid_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_missing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 18 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 18 DO 277 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 207 STEP 48 LAYER M4 ;
TRACKS X 24 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
NETS 1 ;
- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
    NEW M3 ( 5000 1000 ) ( * 4000 )
    NEW M3 ( 5000 4000 ) RECT ( -9 -9 9 9 )
  ;
END NETS
END DESIGN
