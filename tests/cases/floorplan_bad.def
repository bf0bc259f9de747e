VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rla ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250614 210600 ) ;

ROW row_bottom asap7sc7p5t 5400 5400 N DO 4441 BY 1 STEP 54 0 ;
ROW row_middle asap7sc7p5t 5400 105300 N DO 4441 BY 1 STEP 54 0 ;
ROW row_top asap7sc7p5t 5400 204930 FS DO 4441 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- g_slice[0].u_slice.u_ctx_line.u_macro fakeram_256x128 + FIXED ( 5400 121200 ) W ;
- u_page_store.g_bank[0].u_bank.u_macro fakeram_256x128 + FIXED ( 40000 121200 ) N ;
- g_slice[0].u_slice.cell7 DFFHQNx1_ASAP7_75t_L + PLACED ( 85320 105300 ) N ;
- u_regs.cell9 SDFHx1_ASAP7_75t_L + PLACED ( 150012 50220 ) N ;
END COMPONENTS

PINS 4 ;
- lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 250602 105300 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 125316 210588 ) N ;
- np_valid + NET np_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 250602 100000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12 ) N ;
END PINS

NETS 4 ;
- lane_valid[0] ( PIN lane_valid[0] ) ;
- clk_core ( PIN clk_core ) ( g_slice[0].u_slice.cell7 CLK ) ;
- np_valid ( PIN np_valid ) ;
- scan_en ( PIN scan_en ) ;
END NETS

END DESIGN
