# Outlines of the two partitions of the targets bad case
VERSION 5.8 ;
MACRO smrf_quad
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
END smrf_quad
MACRO smrf_sfu
  CLASS BLOCK ;
  SIZE 10 BY 40 ;
END smrf_sfu
END LIBRARY
