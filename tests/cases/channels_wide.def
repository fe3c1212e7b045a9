VERSION 5.8 ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6230000 1273860 ) ;
COMPONENTS 4 ;
    - u_quad0 ccr_quadrant + FIRM ( 15360 249480 ) N ;
    - u_quad1 ccr_quadrant + FIRM ( 1565280 249480 ) N ;
    - u_quad2 ccr_quadrant + FIRM ( 3130560 249480 ) N ;
    - u_quad3 ccr_quadrant + FIRM ( 4680480 249480 ) N ;
END COMPONENTS
END DESIGN
