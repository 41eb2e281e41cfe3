# ============================================================================
# floorplan.tcl -- slices, PLL, keep-out and bands of qce_top
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Every vertical offset of a slice is a multiple of 0.192 um, the common
# multiple of the M4 pitch (0.048 um) and the M6 pitch (0.064 um), so that
# the slices' east-edge pins on M4 and M6 fall on the top's tracks in both
# orientations.
#
# Width: two slice columns and the spine, with no outer margin because the
# slices have no pins on their outer edges. The slice width is read from its
# abstract, and the configured die must leave exactly the planned spine.
#   2 x 94.446 (slice) + 38.88 (spine)                        = 227.772 um
# The spine holds one station per row (about 1,200 flops and their merge
# logic, some 750 um2, a quarter of its area beside one row), the vertical
# buses (about 750 wires at the row 0 cut) and the wires to both slices'
# pins, 645 a slice on M4 and M6. Beside row 0 some 3,000 nets cross the
# spine's edges, which a 30.24 um spine (3,262 tracks) could not route on
# the slices' real pins; 38.88 um routes without overflow.
#
# Height: bottom band, four rows of slices with three channels, top band.
#   71.04 (bottom band: 60 PLL + 10 keep-out, on the 0.192 grid)
#   + 3 x 99.264 (slice 91.8 + channel 7.464) + 91.8          = 460.632 um
#   + 16.728 (top band: completion ingress and APB block)      = 477.36 um
# The aspect ratio is 2.10. The bottom band is set by the PLL and its
# keep-out, not by its logic, which fills about a tenth of the band right of
# the PLL. The top band's logic mostly moves into the spine beside row 3,
# and the band keeps the cpl_ and apb_ pins.

set track_grid    0.192
set bottom_band   71.04
set row_pitch     99.264
set spine_width   38.88
set min_top_band  16.0
set max_channel   12.0
set pll_keepout   10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set slices [instances_of qce_slice]
if {[llength $slices] != 8} {
  utl::error FLW 901 "expected 8 instances of qce_slice, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]
set spine_w  [expr {$die_w - 2 * $slice_w}]
set channel  [expr {$row_pitch - $slice_h}]
set top_band [expr {$die_h - $bottom_band - 3 * $row_pitch - $slice_h}]

foreach offset [list $bottom_band $row_pitch] {
  if {abs($offset / $track_grid - round($offset / $track_grid)) > 1e-6} {
    utl::error FLW 907 "slice offset $offset um is off the $track_grid um track grid"
  }
}
if {abs($spine_w - $spine_width) > 0.001 || $channel < 0 || $channel > $max_channel || $top_band < $min_top_band} {
  utl::error FLW 902 [format "slice %.2f x %.2f um leaves spine %.2f, channel %.2f, top band %.2f um" \
    $slice_w $slice_h $spine_w $channel $top_band]
}
utl::info FLW 903 [format "slice %.2f x %.2f um, spine %.2f um, channel %.2f um, bands %.2f and %.2f um" \
  $slice_w $slice_h $spine_w $channel $bottom_band $top_band]

# Slice 2r is on the left of row r, 2r+1 on the right and mirrored, so that
# every slice has its pins on the edge that faces the spine.
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice_([0-7])$} $name -> index]} {
    utl::error FLW 904 "cannot take a slice number from $name"
  }
  set row [expr {$index / 2}]
  set y [expr {$bottom_band + $row * $row_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list 0 $y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$slice_w + $spine_w}] $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------
# Bottom-left corner, pins on its right edge toward the ingress and the
# ref_clk pin.
set plls [instances_of qce_pll]
if {[llength $plls] != 1} {
  utl::error FLW 905 "expected one instance of qce_pll, found [llength $plls]"
}
set pll [lindex $plls 0]
place_macro -macro_name [$pll getName] -location {0 0} -orientation R0 -exact
$pll setPlacementStatus FIRM
set pll_box [$pll getBBox]

# Keep-out holding no cells
odb::dbBlockage_create $block 0 0 \
  [expr {[$pll_box xMax] + [um $pll_keepout]}] [expr {[$pll_box yMax] + [um $pll_keepout]}]

# No M1 to M4 wire over the PLL
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
# The channels between the slices of a column carry only supply rails and
# taps. A soft blockage keeps logic out of them while the placer may still
# pass buffers through.
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {$bottom_band + $row * $row_pitch + $slice_h}]
  set y1 [expr {$bottom_band + ($row + 1) * $row_pitch}]
  foreach {x0 x1} [list 0 $slice_w [expr {$slice_w + $spine_w}] $die_w] {
    set channel_blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $channel_blockage setSoft
  }
}

utl::info FLW 906 [format "bottom band 0 to %.2f, rows at %s, top band from %.2f um" \
  $bottom_band \
  [join [lmap row {0 1 2 3} {format %.2f [expr {$bottom_band + $row * $row_pitch}]}] ", "] \
  [expr {$die_h - $top_band}]]
