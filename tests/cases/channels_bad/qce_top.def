# ============================================================================
# qce_top.def -- two slice columns, one channel 12.96 um wide
# ============================================================================
# The right column's upper slice stands one row pitch higher than the left
# one's, so its channel is 12.96 um, over the 12 um limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244512 477360 ) ;
COMPONENTS 4 ;
    - u_slice_0 qce_slice + FIXED ( 0 71280 ) N ;
    - u_slice_1 qce_slice + FIXED ( 137376 71280 ) FN ;
    - u_slice_2 qce_slice + FIXED ( 0 170640 ) N ;
    - u_slice_3 qce_slice + FIXED ( 137376 176040 ) FN ;
END COMPONENTS
END DESIGN
