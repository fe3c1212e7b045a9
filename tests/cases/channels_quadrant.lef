VERSION 5.8 ;
MACRO ccr_quadrant
  CLASS BLOCK ;
  SIZE 1520.16 BY 975.24 ;
END ccr_quadrant
END LIBRARY
