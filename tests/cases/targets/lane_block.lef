# ============================================================================
# lane_block.lef : bare lane outline for the channel check
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 67.000 BY 109.080 ;
  SYMMETRY X Y ;
END lane_block

END LIBRARY
