VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kyoton_spa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560520 93420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10340 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_engine.u_wdata_0.u_macro fakeram_256x64 + FIXED ( 1080 50220 ) S ;
    - u_response.u_rdata_0.u_macro fakeram_256x64 + FIXED ( 30000 20000 ) N ;
    - u_host.ready_q BUFx2_ASAP7_75t_R + PLACED ( 18000 50220 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 280284 300 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -300 ) ( 12 300 )
        + FIXED ( 500000 93120 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_response.u_rdata_0.u_macro clk ) + USE SIGNAL ;
    - host_req_valid ( PIN host_req_valid ) ( u_host.ready_q A ) + USE SIGNAL ;
END NETS
END DESIGN
