VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buffer_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93744 169020 ) ;
COMPONENTS 4 ;
    - _30407_ INVx1_ASAP7_75t_R + PLACED ( 1134 107730 ) FS ;
    - g_lane\[0\].u_lane.lane_done\[0\]$_SDFF_PP0_
    - lane_done\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 1188 107730 ) FS ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
END COMPONENTS
NETS 1 ;
    - _00001_ ( _30407_ A ) ( lane_done\[0\]$_SDFF_PP0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
