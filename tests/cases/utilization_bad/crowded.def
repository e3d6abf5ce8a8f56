# ==============================================================================
# crowded.def
# Two rows of cells, far over the utilization limit
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32640 9560 ) ;

ROW ROW_0 CoreSite 1920 1000 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 4780 FS DO 60 BY 1 STEP 480 0 ;

COMPONENTS 20 ;
- u_wide_0 sg13g2_buf_16 + PLACED ( 1920 1000 ) N ;
- u_wide_1 sg13g2_buf_16 + PLACED ( 13920 1000 ) N ;
- u_fill_0 sg13g2_fill_2 + PLACED ( 25920 1000 ) N ;
- u_fill_1 sg13g2_fill_2 + PLACED ( 26880 1000 ) N ;
- u_fill_2 sg13g2_fill_2 + PLACED ( 27840 1000 ) N ;
- u_fill_3 sg13g2_fill_2 + PLACED ( 28800 1000 ) N ;
- u_fill_4 sg13g2_fill_2 + PLACED ( 29760 1000 ) N ;
- u_wide_2 sg13g2_buf_16 + PLACED ( 1920 4780 ) FS ;
- u_medium sg13g2_buf_8 + PLACED ( 13920 4780 ) FS ;
- u_fill_5 sg13g2_fill_2 + PLACED ( 20160 4780 ) FS ;
- u_fill_6 sg13g2_fill_2 + PLACED ( 21120 4780 ) FS ;
- u_fill_7 sg13g2_fill_2 + PLACED ( 22080 4780 ) FS ;
- u_fill_8 sg13g2_fill_2 + PLACED ( 23040 4780 ) FS ;
- u_fill_9 sg13g2_fill_2 + PLACED ( 24000 4780 ) FS ;
- u_fill_10 sg13g2_fill_2 + PLACED ( 24960 4780 ) FS ;
- u_fill_11 sg13g2_fill_2 + PLACED ( 25920 4780 ) FS ;
- u_fill_12 sg13g2_fill_2 + PLACED ( 26880 4780 ) FS ;
- u_fill_13 sg13g2_fill_2 + PLACED ( 27840 4780 ) FS ;
- u_fill_14 sg13g2_fill_2 + PLACED ( 28800 4780 ) FS ;
- u_fill_15 sg13g2_fill_2 + PLACED ( 29760 4780 ) FS ;
END COMPONENTS

END DESIGN
