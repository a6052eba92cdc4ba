# ============================================================================
# top_wide_channel.def : east lanes 14 um apart, west lanes 10 um
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 240000 ) ;

COMPONENTS 4 ;
- u_lane0 lane_block + PLACED ( 2000 122000 ) N ;
- u_lane1 lane_block + PLACED ( 158000 126000 ) FN ;
- u_lane2 lane_block + PLACED ( 2000 2920 ) N ;
- u_lane3 lane_block + PLACED ( 158000 2920 ) FN ;
END COMPONENTS

END DESIGN
