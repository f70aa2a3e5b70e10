VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shield_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW M5 120 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 4 ;
    - clock_trunk_root_output ( PIN clk ) + USE CLOCK
      + ROUTED M6 ( 2000 9616 ) ( 15000 * ) ;
    - released_neighbour ( PIN a )
      ;
    - released_second ( PIN c ) ;
    - other ( PIN b )
      + ROUTED M6 ( 7000 9488 ) ( 8000 * ) ;
END NETS
END DESIGN
