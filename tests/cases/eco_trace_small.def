VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anther_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_x.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
END COMPONENTS
END DESIGN
