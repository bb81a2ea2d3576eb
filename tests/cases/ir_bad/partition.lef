# A partition with two VDD straps on M5
VERSION 5.8 ;
MACRO partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 16.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.64 0 2.76 16.2 ;
        RECT  8.04 0 8.16 16.2 ;
    END
  END VDD
END partition
END LIBRARY
