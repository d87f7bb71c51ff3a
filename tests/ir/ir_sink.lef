VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ir_sink
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.544 BY 0.16 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.544 0.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.544 0.16 ;
    END
  END VSS
END ir_sink

END LIBRARY
