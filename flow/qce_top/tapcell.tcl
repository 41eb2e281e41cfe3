# ============================================================================
# tapcell.tcl -- row cutting and well taps of qce_top
# ============================================================================

# ----------------------------------------------------------------------------
# Rows under hard blockages
# ----------------------------------------------------------------------------
# The PLL keep-out holds no cell, taps and end caps included, so the rows are
# cut back to its edge before the taps go in.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set origin     [$row getOrigin]
    set orient     [$row getOrient]
    set direction  [$row getDirection]
    set left_sites  [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    set right_first [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_first) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site [$row_box xMin] [lindex $origin 1] \
        $orient $direction $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_first [lindex $origin 1] \
        $orient $direction $right_sites $site_width
    }
  }
}

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
# Rows stop 1.08 um short of the slices, which leaves their pin edge free for
# access. The kit allows 30 um from a tap; taps every 25 um keep a margin.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    1.08 \
  -halo_width_y    0.54
