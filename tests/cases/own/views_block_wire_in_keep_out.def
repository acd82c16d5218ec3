VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquifer_dgr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -200 0 ) ( 200 80000 )
        + FIXED ( 70000 0 ) N
      + PORT
        + LAYER M8 ( 0 -60 ) ( 100000 60 )
        + FIXED ( 0 70000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -200 0 ) ( 200 80000 )
        + FIXED ( 80000 0 ) N
      + PORT
        + LAYER M8 ( 0 -60 ) ( 100000 60 )
        + FIXED ( 0 75000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 50000 80000 ) N ;
    - pred_valid + NET pred_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 0 12 )
        + FIXED ( 100000 60000 ) N ;
    - vis_valid + NET vis_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 400 + SHAPE STRIPE ( 70000 0 ) ( 70000 80000 )
      NEW M8 120 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 400 + SHAPE STRIPE ( 80000 0 ) ( 80000 80000 )
      NEW M8 120 + SHAPE STRIPE ( 0 75000 ) ( 100000 75000 ) ;
END SPECIALNETS
NETS 4 ;
    - cfg_req ( PIN cfg_req ) + USE SIGNAL
      + ROUTED M5 ( 50000 80000 ) ( * 50000 ) ;
    - pred_valid ( PIN pred_valid ) + USE SIGNAL
      + ROUTED M4 ( 100000 60000 ) ( 60000 * ) ;
    - vis_valid ( PIN vis_valid ) + USE SIGNAL
      + ROUTED M4 ( 0 60000 ) ( 30000 * ) ;
    - monitor_spill + USE SIGNAL
      + ROUTED M2 ( 10000 10000 ) ( * 30000 ) ;
END NETS
END DESIGN
