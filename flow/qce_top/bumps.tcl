# ============================================================================
# bumps.tcl -- supply bump array and grid sources of qce_top
# ============================================================================

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# A regular array of 6 x 12 bumps at about 40 um, VDD and VSS alternating in
# a checkerboard, fed from 16 um pads on the M9 mesh. Sites whose pad would
# touch the PLL or its keep-out give way to the two PLL bumps over its body.
# Each bump is written as the points where its pad covers the M9 straps of
# its net, which are the supply sources of the grid analysis.

proc m9_strap_centers {net_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                             [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_w     [expr {[$die dx] / double($dbu)}]
set die_h     [expr {[$die dy] / double($dbu)}]
set columns   6
set rows      12
set pad_half  8.0
set pitch_x   [expr {$die_w / $columns}]
set pitch_y   [expr {$die_h / $rows}]

set pll_box   [[lindex [instances_of qce_pll] 0] getBBox]
set pll_x0    [expr {[$pll_box xMin] / double($dbu)}]
set pll_y0    [expr {[$pll_box yMin] / double($dbu)}]
set pll_x1    [expr {[$pll_box xMax] / double($dbu) + 10.0}]
set pll_y1    [expr {[$pll_box yMax] / double($dbu) + 10.0}]

# A column stands midway between a VDD and a VSS strap, nearest its place in
# the array, so that every pad covers two M9 straps of its net. At the die's
# width of 227.772 um the unsnapped columns fell beside a strap of the other
# net in three columns, and 17 bumps had one feed point.
set middles {}
set centers [lsort -real -unique [lmap strap [concat [m9_strap_centers VDD] [m9_strap_centers VSS]] {lindex $strap 0}]]
foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
  lappend middles [expr {($left + $right) / 2.0}]
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [nearest $middles [expr {($column + 0.5) * $pitch_x}]]
    set y [expr {($row + 0.5) * $pitch_y}]
    if {$x - $pad_half < $pll_x1 && $y - $pad_half < $pll_y1} {
      continue
    }
    lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}
set pll_mid_y [expr {($pll_y0 + [$pll_box yMax] / double($dbu)) / 2}]
set pll_w     [expr {[$pll_box dx] / double($dbu)}]
lappend bumps [list VDDPLL [expr {$pll_x0 + $pll_w / 4}]     $pll_mid_y]
lappend bumps [list VSSPLL [expr {$pll_x0 + 3 * $pll_w / 4}] $pll_mid_y]

set sources [dict create]
foreach bump $bumps {
  lassign $bump net x y
  set points 0
  foreach strap [m9_strap_centers $net] {
    lassign $strap strap_x strap_y0 strap_y1
    if {abs($strap_x - $x) <= $pad_half && $y >= $strap_y0 && $y <= $strap_y1} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
      incr points
    }
  }
  if {$points < 2} {
    utl::error FLW 932 [format "%s bump at (%.3f %.3f) covers %d M9 straps of its net, fewer than two" $net $x $y $points]
  }
}

set report [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $report "# supply sources of qce_top: M9 strap points under each bump pad"
dict for {net points} $sources {
  puts $report "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 931 "$net: [llength $points] source points"
}
close $report
