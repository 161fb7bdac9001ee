VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erigeron_roi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 109890 FS DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_bank_0.u_ram fakeram_256x64 + FIXED ( 20000 1080 ) N ;
- u_bank_1.u_ram fakeram_256x64 + FIXED ( 30000 1080 ) N ;
- u_box_store.u_ram fakeregfile_64x64 + FIXED ( 60000 60000 ) N ;
END COMPONENTS

PINS 2 ;
- rpn_tdata[0] + NET rpn_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 119904 90012 ) N ;
- pool_tdata[0] + NET pool_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M9 ( -96 -12 ) ( 96 12 ) + PLACED ( 119904 60012 ) N ;
END PINS

NETS 2 ;
- rpn_tdata[0] ( PIN rpn_tdata[0] ) ;
- pool_tdata[0] ( PIN pool_tdata[0] ) ;
END NETS

END DESIGN
