# Outline of l1_tile alone
VERSION 5.8 ;
MACRO l1_tile
  CLASS BLOCK ;
  SIZE 135.216 BY 136.08 ;
END l1_tile
END LIBRARY
