VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 19200 ) ;
TRACKS X 16 DO 300 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 300 STEP 64 LAYER M7 ;
TRACKS X 12 DO 400 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 300 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1040 0 ) ( 1040 19200 )
      NEW M7 544 + SHAPE STRIPE ( 3408 0 ) ( 3408 19200 )
      NEW M7 544 + SHAPE STRIPE ( 5776 0 ) ( 5776 19200 )
      NEW M7 544 + SHAPE STRIPE ( 8144 0 ) ( 8144 19200 )
      NEW M7 544 + SHAPE STRIPE ( 10512 0 ) ( 10512 19200 )
      NEW M7 544 + SHAPE STRIPE ( 12880 0 ) ( 12880 19200 )
      NEW M7 544 + SHAPE STRIPE ( 15248 0 ) ( 15248 19200 )
      NEW M7 544 + SHAPE STRIPE ( 17616 0 ) ( 17616 19200 )
      NEW M6 160 + SHAPE STRIPE ( 0 1080 ) ( 19200 1080 )
      NEW M6 160 + SHAPE STRIPE ( 0 2160 ) ( 19200 2160 )
      NEW M6 160 + SHAPE STRIPE ( 0 3240 ) ( 19200 3240 )
      NEW M6 160 + SHAPE STRIPE ( 0 4320 ) ( 19200 4320 )
      NEW M6 160 + SHAPE STRIPE ( 0 5400 ) ( 19200 5400 )
      NEW M6 160 + SHAPE STRIPE ( 0 6480 ) ( 19200 6480 )
      NEW M6 160 + SHAPE STRIPE ( 0 7560 ) ( 19200 7560 )
      NEW M6 160 + SHAPE STRIPE ( 0 8640 ) ( 19200 8640 )
      NEW M6 160 + SHAPE STRIPE ( 0 9720 ) ( 19200 9720 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 2224 0 ) ( 2224 19200 )
      NEW M7 544 + SHAPE STRIPE ( 6960 0 ) ( 6960 19200 )
      NEW M7 544 + SHAPE STRIPE ( 11696 0 ) ( 11696 19200 )
      NEW M7 544 + SHAPE STRIPE ( 16432 0 ) ( 16432 19200 )
      NEW M6 160 + SHAPE STRIPE ( 0 10800 ) ( 9600 10800 )
      NEW M6 160 + SHAPE STRIPE ( 0 11880 ) ( 9600 11880 )
      NEW M6 160 + SHAPE STRIPE ( 0 12960 ) ( 9600 12960 )
      NEW M6 160 + SHAPE STRIPE ( 0 14040 ) ( 9600 14040 )
      NEW M6 160 + SHAPE STRIPE ( 0 15120 ) ( 9600 15120 )
      NEW M6 160 + SHAPE STRIPE ( 0 16200 ) ( 9600 16200 )
      NEW M6 160 + SHAPE STRIPE ( 0 17280 ) ( 9600 17280 )
      NEW M6 160 + SHAPE STRIPE ( 0 18360 ) ( 9600 18360 ) ;
END SPECIALNETS
END DESIGN
