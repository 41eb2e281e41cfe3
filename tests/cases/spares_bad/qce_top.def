# ============================================================================
# qce_top.def -- a register whose nearest spare inverter is taken
# ============================================================================
# The inverter beside u_err_far drives a net, so it is no longer a spare, and
# the nearest free inverter lies 37 um away. Its NAND2 and NOR2 are in reach.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
    - u_err_near SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_err_far SDFHx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - spare_0_0 INVx3_ASAP7_75t_R + PLACED ( 12216 10260 ) N ;
    - spare_0_1 NAND2x2_ASAP7_75t_R + PLACED ( 12540 10260 ) N ;
    - spare_0_2 NOR2x2_ASAP7_75t_R + PLACED ( 13404 10260 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 41000 20250 ) N ;
    - spare_1_0 INVx3_ASAP7_75t_R + PLACED ( 41216 20250 ) N ;
    - spare_1_1 NAND2x2_ASAP7_75t_R + PLACED ( 41540 20250 ) N ;
    - spare_1_2 NOR2x2_ASAP7_75t_R + PLACED ( 42404 20250 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 A ) ( spare_0_1 A ) ( spare_0_1 B ) ( spare_0_2 A ) ( spare_0_2 B ) ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_1 A ) ( spare_1_1 B ) ( spare_1_2 A ) ( spare_1_2 B ) ;
    - err_flag ( u_err_far QN ) ( spare_1_0 A ) ;
    - err_flag_n ( spare_1_0 Y ) ( u_err_near D ) ;
END NETS
END DESIGN
