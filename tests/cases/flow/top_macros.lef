# Sizes of the hardened partition for the floorplan check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO rf_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 170.640 BY 164.160 ;
END rf_partition
END LIBRARY
