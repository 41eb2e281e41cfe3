# ============================================================================
# tapcell.tcl -- well taps and row ends
# ============================================================================

# A tap every 20 um in a row, staggered between rows, keeps every cell well
# within the kit's 30 um of a tap along both its wells.
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
