VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barbuda_fhr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
- u_lane0 fhr_lane + FIXED ( 1080 1080 ) N ;
- port_buffer BUFx2_ASAP7_75t_R + PLACED ( 270 3456 ) N ;
- second_load INVx1_ASAP7_75t_R + PLACED ( 270 3996 ) N ;
- tx_clk_buffer BUFx2_ASAP7_75t_R + PLACED ( 270 8910 ) N ;
END COMPONENTS
PINS 8 ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 2088 ) N ;
- rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 3096 ) N ;
- rx_data0[1] + NET rx_data0[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 3576 ) N ;
- rx_data0[2] + NET rx_data0[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 4056 ) N ;
- rx_data0[3] + NET rx_data0[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 14536 ) N ;
- rx_data0[4] + NET rx_data0[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 5496 ) N ;
- tx_data0[0] + NET tx_data0[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 7128 ) N ;
- tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -48 -12 ) ( 48 12 )
    + FIXED ( 48 9000 ) N ;
END PINS
NETS 9 ;
- rx_clk0 ( PIN rx_clk0 ) ( u_lane0 rx_clk ) + USE CLOCK ;
- rx_data0[0] ( PIN rx_data0[0] ) ( u_lane0 rx_data[0] ) + USE SIGNAL
  + ROUTED M4 ( 60 3096 0 ) ( 1092 * 0 ) ;
- rx_data0[1] ( PIN rx_data0[1] ) ( port_buffer A ) + USE SIGNAL
  + ROUTED M4 ( 60 3576 0 ) ( 400 * 0 ) ;
- buffered ( port_buffer Y ) ( u_lane0 rx_data[1] ) + USE SIGNAL
  + ROUTED M4 ( 500 3576 0 ) ( 1092 * 0 ) ;
- rx_data0[2] ( PIN rx_data0[2] ) ( u_lane0 rx_data[2] ) ( second_load A ) + USE SIGNAL
  + ROUTED M4 ( 60 4056 0 ) ( 1092 * 0 ) ;
- rx_data0[3] ( PIN rx_data0[3] ) ( u_lane0 rx_data[3] ) + USE SIGNAL
  + ROUTED M4 ( 60 14536 0 ) ( 600 * 0 ) VIA45 ( * 4536 0 ) VIA45 ( 1092 * 0 ) ;
- rx_data0[4] ( PIN rx_data0[4] ) ( u_lane0 rx_data[5] ) + USE SIGNAL
  + ROUTED M4 ( 60 5496 0 ) ( 1092 * 0 ) ;
- tx_data0[0] ( PIN tx_data0[0] ) ( u_lane0 tx_data[0] ) + USE SIGNAL
  + ROUTED M4 ( 60 7128 0 ) ( 1092 * 0 ) ;
- tx_clk ( PIN tx_clk ) ( tx_clk_buffer A ) + USE CLOCK
  + ROUTED M4 ( 60 9000 0 ) ( 400 * 0 ) ;
END NETS
END DESIGN
