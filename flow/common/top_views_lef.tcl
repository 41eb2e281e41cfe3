# ============================================================================
# top_views_lef.tcl -- abstract of the routed top with bump supply pins
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 961 "$name is not set."
  }
  return $::env($name)
}

read_db [setting VIEW_DB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The floorplan's bump script lists, for each supply, the points where a
# bump pad covers an M9 strap of its net
set points [dict create]
set channel [open [setting VIEW_SUPPLY_POINTS]]
set net ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> name]} {
    set net $name
  } elseif {[regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend points $net [list $layer $x $y]
  } elseif {[string trim $line] eq "\]"} {
    set net ""
  }
}
close $channel

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------

# The grid's own pins are stubs at the die edge, which the block is never
# fed from: they are replaced by the M9 strap under each 16 um bump pad and
# the M8 straps below it, where the mesh takes its supply.
set pad_half 8.0

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set supply_nets {VDD VSS VDDPLL VSSPLL}
foreach name $supply_nets {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 962 "Supply $name has no net or no pin."
  }
  if {![dict exists $points $name]} {
    utl::error FLW 963 "No bump feed points for $name."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set upper [strap_boxes $net M9]
  set lower [strap_boxes $net M8]
  set pins 0
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $upper {
      lassign $box x0 y0 x1 y1
      if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} {
        continue
      }
      set found 1
      set pin_y0 [expr {max($y0, $py - round($pad_half * $dbu))}]
      set pin_y1 [expr {min($y1, $py + round($pad_half * $dbu))}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer M9] $x0 $pin_y0 $x1 $pin_y1
      foreach strap $lower {
        lassign $strap sx0 sy0 sx1 sy1
        set cx0 [expr {max($sx0, $x0)}]
        set cx1 [expr {min($sx1, $x1)}]
        set cy0 [expr {max($sy0, $pin_y0)}]
        set cy1 [expr {min($sy1, $pin_y1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
          odb::dbBox_create $bpin [$tech findLayer M8] $cx0 $cy0 $cx1 $cy1
        }
      }
      $bpin setPlacementStatus FIRM
      incr pins
      break
    }
    if {!$found} {
      utl::error FLW 964 "$name feed point ($x, $y) lies on no M9 strap of its net."
    }
  }
  utl::info FLW 965 "$name: $pins bump pins on M9 with the M8 straps below."
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the die, and the pins stay open. The
# M1 rails reach half their width past the die edge, so the blockages are
# cut back to the die.
set out [setting VIEW_OUT]
write_abstract_lef -bloat_occupied_layers $out.raw

set width  [format %.3f [expr {[$die xMax] / double($dbu)}]]
set height [format %.3f [expr {[$die yMax] / double($dbu)}]]
set input  [open $out.raw]
set output [open $out w]
set in_obs 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%s %s %s %s%s" $head \
      [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
  }
  puts $output $line
}
close $input
close $output
file delete $out.raw

# ----------------------------------------------------------------------------
# Summary of the pins
# ----------------------------------------------------------------------------

# Signal pins by die edge and layer, supply pins by layer
set counts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $supply_nets [$bterm getName]] >= 0} {
        set edge [$bterm getName]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } else {
        set edge inside
      }
      dict incr counts "$edge $layer"
    }
  }
}
foreach key [lsort [dict keys $counts]] {
  puts [format "VIEW pins %-14s %5d" $key [dict get $counts $key]]
}
puts [format "VIEW size %s x %s um" $width $height]
