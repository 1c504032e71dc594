VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 150000 )
  NEW TopMetal2 6000 + SHAPE STRIPE ( 80000 10000 ) ( 80000 150000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 30000 20000 ) ( 30000 100000 )
  NEW TopMetal2 2000 + SHAPE STRIPE ( 86000 10000 ) ( 86000 55000 ) ;
END SPECIALNETS
END DESIGN
