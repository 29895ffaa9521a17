VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buffer_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 144000 ) ;
COMPONENTS 6 ;
    - bank0 fakeram_256x64 + FIXED ( 10000 8000 ) N ;
    - bank1 fakeram_256x64 + FIXED ( 41720 8000 ) N ;
    - bank2 fakeram_256x64 + FIXED ( 10000 54000 ) FN ;
    - bank3 fakeram_256x64 + FIXED ( 41720 54000 ) N ;
    - counter0 fakeregfile_128x64 + FIXED ( 66000 8000 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 27000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 70000 ) N ;
    - bcast_valid[0] + NET bcast_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 60000 ) N ;
    - link_rx_valid + NET link_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 80000 20000 ) N ;
END PINS
END DESIGN
