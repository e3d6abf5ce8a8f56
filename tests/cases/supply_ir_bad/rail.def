# ==============================================================================
# rail.def
# One long row fed by one via from a pin
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111360 6000 ) ;

ROW ROW_0 CoreSite 0 1000 N DO 232 BY 1 STEP 480 0 ;

VIAS 1 ;
- via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2
  + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;
END VIAS

COMPONENTS 8 ;
- u_load_0 sg13g2_buf_16 + PLACED ( 7680 1000 ) N ;
- u_load_1 sg13g2_buf_16 + PLACED ( 20640 1000 ) N ;
- u_load_2 sg13g2_buf_16 + PLACED ( 33600 1000 ) N ;
- u_load_3 sg13g2_buf_16 + PLACED ( 46560 1000 ) N ;
- u_load_4 sg13g2_buf_16 + PLACED ( 59520 1000 ) N ;
- u_load_5 sg13g2_buf_16 + PLACED ( 72480 1000 ) N ;
- u_load_6 sg13g2_buf_16 + PLACED ( 85440 1000 ) N ;
- u_load_7 sg13g2_buf_16 + PLACED ( 98400 1000 ) N ;
END COMPONENTS

PINS 2 ;
- VDD + NET VDD + DIRECTION INOUT + USE POWER
  + LAYER Metal2 ( -1100 -500 ) ( 1100 500 ) + FIXED ( 1100 5500 ) N ;
- VSS + NET VSS + DIRECTION INOUT + USE GROUND
  + LAYER Metal2 ( -1100 -500 ) ( 1100 500 ) + FIXED ( 4100 500 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 4780 ) ( 111360 4780 )
    NEW Metal2 2200 + SHAPE STRIPE ( 1100 4000 ) ( 1100 6000 )
    NEW Metal1 0 + SHAPE STRIPE ( 1100 4780 ) via1_2_2200_440_1_5_410_410 ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 111360 1000 )
    NEW Metal2 2200 + SHAPE STRIPE ( 4100 0 ) ( 4100 1800 )
    NEW Metal1 0 + SHAPE STRIPE ( 4100 1000 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS

END DESIGN
