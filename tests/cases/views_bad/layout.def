VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 10080 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 20160 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 0 ) ( 100 720 ) + PLACED ( 0 20160 ) E ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 0 ) ( 100 720 ) + PLACED ( 40000 20160 ) W ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -1100 -19000 ) ( 1100 19000 ) + FIXED ( 15000 20000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal1 ( -1100 -19000 ) ( 1100 19000 ) + FIXED ( 25000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 15000 1000 ) ( 15000 39000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 25000 1000 ) ( 25000 39000 ) ;
END SPECIALNETS
END DESIGN
