# ============================================================================
# pdn_post.tcl -- via clean-up of the grid, then the bumps
# ============================================================================

# An M8 strap that crosses a slice's top or bottom edge takes both the
# slice's M7 landing vias and the via stacks of the channel's M5 straps of
# the same net. Where a stack stands under a landing strap, their V7 cuts
# collide. The stack's M7 pad then lies on the landing strap, whose own vias
# reach M8, so the stack's V7 via is removed.
set block [ord::get_db_block]
set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

proc top_vias {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
        lappend found $box
      }
    }
  }
  return $found
}

set removed 0
foreach net_name {VDD VSS} {
  set vias [top_vias $net_name]
  set doomed {}
  foreach narrow $vias {
    foreach wide $vias {
      if {[$wide getDX] <= [$narrow getDX]} {
        continue
      }
      set near [expr {[$narrow xMin] < [$wide xMax] + $reach && [$narrow xMax] > [$wide xMin] - $reach &&
                      [$narrow yMin] < [$wide yMax] + $reach && [$narrow yMax] > [$wide yMin] - $reach}]
      if {!$near} {
        continue
      }
      if {[$narrow xMin] < [$wide xMin] || [$narrow xMax] > [$wide xMax]} {
        utl::warn FLW 936 [format "%s: V7 via at (%.3f %.3f) beside a landing strap, left in place" $net_name \
          [expr {[$narrow xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$narrow yMin] / double([$block getDbUnitsPerMicron])}]]
        continue
      }
      lappend doomed $narrow
      break
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::info FLW 935 "Grid: $removed stacked V7 vias under slice landing straps removed."

source [file join [file dirname [info script]] bumps.tcl]
