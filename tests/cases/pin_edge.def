# Lane floorplan with one pin off the south edge, for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 86000 62000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1552 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60650 FS DO 1552 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_bits0 fakeram_256x64 + FIXED ( 1080 18920 ) FN ;
- u_tags0 fakeram7_256x34 + FIXED ( 20800 18920 ) N ;
- u_buffer0 fakeregfile_64x64 + FIXED ( 31890 32920 ) FN ;
- u_buffer1 fakeregfile_64x64 + FIXED ( 43250 32920 ) N ;
- u_tags1 fakeram7_256x34 + FIXED ( 53770 18920 ) FN ;
- u_bits1 fakeram_256x64 + FIXED ( 65700 18920 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 43065 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 43212 0 ) N ;
- seq_valid + NET seq_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 40041 0 ) N ;
- flt_valid + NET flt_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 45036 0 ) N ;
- tag_req_valid + NET tag_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 46089 0 ) N ;
- tag_rsp_ready + NET tag_rsp_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + FIXED ( 85800 30012 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ;
- rst_n ( PIN rst_n ) ;
- seq_valid ( PIN seq_valid ) ;
- flt_valid ( PIN flt_valid ) ;
- tag_req_valid ( PIN tag_req_valid ) ;
- tag_rsp_ready ( PIN tag_rsp_ready ) ;
END NETS

END DESIGN
