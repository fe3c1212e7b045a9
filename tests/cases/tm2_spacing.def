VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 20000 ) ( 290000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 120000 ) ( 290000 120000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 160000 ) ( 290000 160000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 10000 29100 ) ( 290000 29100 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 10000 132100 ) ( 290000 132100 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 174000 ) ( 290000 174000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 60000 ) ( 240000 60000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 72000 ) ( 240000 72000 ) ;
END SPECIALNETS
END DESIGN
