# ============================================================================
# qce_slice.lef -- outline of the slice for the channel case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO qce_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 107.136 BY 91.800 ;
  SYMMETRY X Y ;
END qce_slice
END LIBRARY
