VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300240 285120 ) ;

ROW ROW_0 asap7sc7p5t 0 2160 N DO 5560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 282690 FS DO 5560 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_tile_sw nma_tile + FIXED ( 0 30240 ) N ;
- u_tile_se nma_tile + FIXED ( 180144 30240 ) FN ;
- u_tile_nw nma_tile + FIXED ( 0 162000 ) FS ;
- u_tile_ne nma_tile + FIXED ( 180144 162000 ) S ;
END COMPONENTS

PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 150120 96 ) N ;
- rk0_req_valid + NET rk0_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -96 ) ( 9 96 ) + PLACED ( 40018 96 ) N ;
- rk2_req_valid + NET rk2_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -96 ) ( 9 96 ) + PLACED ( 170018 285024 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 150024 285024 ) N ;
END PINS

BLOCKAGES 8 ;
- PLACEMENT RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M1 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M2 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M3 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M4 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M5 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M6 RECT ( 140120 102560 ) ( 160120 122560 ) ;
- LAYER M7 RECT ( 140120 102560 ) ( 160120 122560 ) ;
END BLOCKAGES

NETS 4 ;
- core_clk ( PIN core_clk ) ;
- rk0_req_valid ( PIN rk0_req_valid ) ;
- rk2_req_valid ( PIN rk2_req_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
END NETS

END DESIGN
