# ============================================================================
# macros.tcl -- context and pointer memories of the slice
# ============================================================================

# The memories' pins lie on M4 at their left edge in R0. Placed MY on the
# outer (west) edge, they face the logic and the spine-side ports. The
# context RAM stands at the core's west edge; the two pointer macros form a
# second column beside it, one row halo on each side apart, so that no row
# is left between the columns and the RAM's pins leave over the pointer
# macros on M5 and M6.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {double([$core xMin]) / $dbu}]
set y0    [expr {double([$core yMin]) / $dbu}]
set y1    [expr {double([$core yMax]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Context RAM, outer column
# ----------------------------------------------------------------------------

set context [macros_of fakeram_256x128]
set pointer [macros_of fakeregfile_128x64]
if {[llength $context] != 1 || [llength $pointer] != 2} {
  utl::error FLW 931 "Expected one context RAM and two pointer macros, found [llength $context] and [llength $pointer]."
}

lassign [size_of $context] ram_w ram_h
set ram_x $x0
set ram_y [snap [expr {$y0 + ($y1 - $y0 - $ram_h) / 2}] 0.27]
place_macro -macro_name [$context getName] -location [list $ram_x $ram_y] -orientation MY
$context setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Pointer macros, second column
# ----------------------------------------------------------------------------

lassign [size_of [lindex $pointer 0]] ptr_w ptr_h
set ptr_x [snap [expr {$ram_x + $ram_w + 2 * $halo_x}] 0.054]
set stack [expr {2 * $ptr_h + 2 * $halo_y}]
set ptr_y [snap [expr {$y0 + ($y1 - $y0 - $stack) / 2}] 0.27]
foreach inst $pointer {
  place_macro -macro_name [$inst getName] -location [list $ptr_x $ptr_y] -orientation MY
  $inst setPlacementStatus FIRM
  set ptr_y [snap [expr {$ptr_y + $ptr_h + 2 * $halo_y}] 0.27]
}

foreach inst [concat $context $pointer] {
  set box [$inst getBBox]
  utl::info FLW 932 [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Pin edge strips
# ----------------------------------------------------------------------------

# The pointer macros' M4 obstruction stops 0.1 um short of their edges,
# where their M4 supply stripes end beside the signal pins. Router wires in
# that strip, or on a pin next to a stripe end, break the M4 corner,
# end-of-line and wide-metal spacing rules. A routing obstruction over each
# such strip keeps the router's own metal out, and it still reaches every
# pin from outside.
set m4 [[ord::get_db_tech] findLayer M4]
foreach inst [concat $context $pointer] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set low    $width
  set high   0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m4} {
      set low  [expr {min($low, [$obstruction xMin])}]
      set high [expr {max($high, [$obstruction xMax])}]
    }
  }
  set box    [$inst getBBox]
  set strips {}
  if {$low > 0} {
    lappend strips [list 0 $low]
  }
  if {$high < $width} {
    lappend strips [list $high $width]
  }
  foreach strip $strips {
    lassign $strip from to
    if {[$inst getOrient] in {MY R180}} {
      lassign [list [expr {$width - $to}] [expr {$width - $from}]] from to
    }
    odb::dbObstruction_create [ord::get_db_block] $m4 \
      [expr {[$box xMin] + $from}] [$box yMin] [expr {[$box xMin] + $to}] [$box yMax]
    utl::info FLW 933 [format "%s: M4 kept clear from x %.3f to %.3f" [$inst getName] \
      [expr {double([$box xMin] + $from) / $dbu}] [expr {double([$box xMin] + $to) / $dbu}]]
  }
}
