# ==============================================================================
# slice_bad.def
# Placed slice that misses every floorplan target
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgdma_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1600000 ) ;

ROW ROW_0 CoreSite 4800 7560 FS DO 2063 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1588860 N DO 2063 BY 1 STEP 480 0 ;

COMPONENTS 11 ;
- u_north_west RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 810000 ) W ;
- u_north_east RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 277290 810000 ) E ;
- u_south_west RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 60000 ) N ;
- u_south_east RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 820000 60000 ) E ;
- u_crowding sg13g2_buf_1 + PLACED ( 240000 900900 ) N ;
- u_first sg13g2_sdfrbpq_1 + PLACED ( 500000 1300320 ) N ;
- u_sync.stage\[0\] sg13g2_sdfrbpq_1 + PLACED ( 520000 1300320 ) N ;
- u_orphan sg13g2_sdfrbpq_1 + PLACED ( 540000 1300320 ) N ;
- u_plain sg13g2_dfrbpq_1 + PLACED ( 560000 1300320 ) N ;
- u_other_enable sg13g2_tielo + PLACED ( 580000 1300320 ) N ;
- u_tail sg13g2_sdfrbpq_1 + PLACED ( 600000 1300320 ) N ;
END COMPONENTS

PINS 16 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1500000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1490000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1480000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1470000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1420000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1460000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1410000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1450000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1400000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1440000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1390000 ) N ;
- hw_req_valid + NET hw_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -600 -100 ) ( 0 100 )
    + FIXED ( 1000000 1300000 ) N ;
- mbist_start + NET mbist_start + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal1 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1360000 ) N ;
- dp0_rx_valid + NET dp0_rx_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -600 -100 ) ( 0 100 )
    + FIXED ( 1000000 400000 ) N ;
- dp1_rx_valid + NET dp1_rx_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -600 -100 ) ( 0 100 )
    + FIXED ( 1000000 300000 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( 0 -100 ) ( 600 100 )
    + FIXED ( 0 1350000 ) N ;
END PINS

NETS 18 ;
- clk ( PIN clk ) ( u_first CLK ) ( u_sync.stage\[0\] CLK ) ( u_orphan CLK ) ( u_plain CLK ) ( u_tail CLK ) ;
- scan_en ( PIN scan_en ) ( u_first SCE ) ( u_sync.stage\[0\] SCE ) ( u_orphan SCE ) ;
- other_enable ( u_other_enable L_LO ) ( u_tail SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
- chain_0 ( u_first Q ) ( u_sync.stage\[0\] SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage\[0\] Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_orphan SCD ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_tail SCD ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_tail Q ) ;
- hw_req_valid ( PIN hw_req_valid ) ;
- mbist_start ( PIN mbist_start ) ( u_plain D ) ;
- dp0_rx_valid ( PIN dp0_rx_valid ) ( u_crowding A ) ;
- dp1_rx_valid ( PIN dp1_rx_valid ) ;
- rst_n ( PIN rst_n ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- debug_out ( PIN debug_out ) ( u_plain Q ) ;
END NETS

END DESIGN
