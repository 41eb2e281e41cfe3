# ============================================================================
# qce_slice.def -- placed slice that breaks the floorplan and scan targets
# ============================================================================
# The context RAM is turned by 90 degrees, a pointer macro is upright (R0)
# with its pins away from the logic, one port is on the north edge and one
# on M7, only one of eight chains is stitched and it mixes two clocks, and
# the rows are nearly empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qce_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 91800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1944 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1944 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 90450 FS DO 1944 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_ctx_ram.u_macro fakeram_256x128 + FIXED ( 1080 3792 ) W ;
    - u_ptr_ram.g_bank[0].u_macro fakeregfile_128x64 + FIXED ( 90000 11376 ) N ;
    - u_ptr_ram.g_bank[1].u_macro fakeregfile_128x64 + FIXED ( 90000 46992 ) FN ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) FS ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 62000 1080 ) FS ;
    - other_q SDFHx1_ASAP7_75t_R + PLACED ( 64000 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 107066 45900 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 50000 91730 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -70 -16 ) ( 70 16 )
        + PLACED ( 107066 45000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 107066 44000 ) N ;
    - scan_out[0] + NET q2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 107066 43000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 107066 47000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first_q CLK ) ( second_q CLK ) ;
    - apb_clk ( PIN apb_clk ) ( other_q CLK ) ;
    - scan_en ( PIN scan_en ) ( first_q SE ) ( second_q SE ) ( other_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) ;
    - q1 ( first_q QN ) ( other_q SI ) ;
    - q2 ( other_q QN ) ( second_q SI ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
