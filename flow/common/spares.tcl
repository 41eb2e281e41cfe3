# ============================================================================
# spares.tcl -- spare gates placed near the registers
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set share  $::env(SPARE_SHARE)
set suffix "_ASAP7_75t_R"

# Every cluster opens with an inverter, a NAND2 and a NOR2, and larger
# clusters take the list again from the start. The drives carry a net over
# twice SPARE_DISTANCE within the slew limit at SS; AOI22 and OAI21 have no
# stronger size than x1 and serve registers near their cluster only.
set recipe {INVx3 NAND2x2 NOR2x2 INVx3 NAND2x2 AOI22x1 NOR2x2 OAI21x1 BUFx4 XOR2x2 AND2x4 NAND2x2}

# Spare flops are left out: with a tied clock they would stand as unclocked
# registers in the timing checks, and a dont_touch flop stops the tree
# builder.

# ----------------------------------------------------------------------------
# Logic cells and registers
# ----------------------------------------------------------------------------

set logic 0
set register_x {}
set register_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    set box [$inst getBBox]
    lappend register_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend register_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set registers [llength $register_x]
if {$registers == 0} {
  utl::error FLW 942 "Spares: no registers found."
}
set wanted [expr {int(ceil($share * $logic))}]

# Clusters lie SPARE_MARGIN inside the stated distance, which leaves room for
# legalization and the later moves of registers and spares.
set radius [expr {int(($::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)) * $dbu)}]

# ----------------------------------------------------------------------------
# Places clear of macros and placement blockages
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set keepouts {}
set margin [expr {int(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_place {x y} {
  upvar core core keepouts keepouts
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Nearest cluster and its distance (Manhattan) for every register
proc assign {} {
  upvar register_x register_x register_y register_y places places
  set nearest {}
  set distance {}
  foreach x $register_x y $register_y {
    set best -1
    set best_distance 0
    set index 0
    foreach place $places {
      lassign $place px py
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lappend nearest $best
    lappend distance $best_distance
  }
  return [list $nearest $distance]
}

# ----------------------------------------------------------------------------
# Cluster places by distance to the registers
# ----------------------------------------------------------------------------

# Farthest first: each new cluster goes onto the register farthest from all
# clusters so far, until no register is farther than the radius. Registers
# stand on legal rows, so every such place is free.
set first 0
for {set index 1} {$index < $registers} {incr index} {
  if {[lindex $register_x $index] + [lindex $register_y $index] <
      [lindex $register_x $first] + [lindex $register_y $first]} {
    set first $index
  }
}
set places [list [list [lindex $register_x $first] [lindex $register_y $first]]]
set distance {}
foreach x $register_x y $register_y {
  lappend distance [expr {abs($x - [lindex $register_x $first]) + abs($y - [lindex $register_y $first])}]
}
while {1} {
  set farthest 0
  set index 0
  foreach d $distance {
    if {$d > [lindex $distance $farthest]} {
      set farthest $index
    }
    incr index
  }
  if {[lindex $distance $farthest] <= $radius} {
    break
  }
  set fx [lindex $register_x $farthest]
  set fy [lindex $register_y $farthest]
  lappend places [list $fx $fy]
  set updated {}
  foreach x $register_x y $register_y d $distance {
    set new [expr {abs($x - $fx) + abs($y - $fy)}]
    lappend updated [expr {min($d, $new)}]
  }
  set distance $updated
}
set first_count [llength $places]

# Farthest-first places sit on the edge of their group. Two rounds move each
# cluster to the centre of its registers' bounding diamond (the bounding box
# in x+y and x-y), where that is free and keeps the group within the radius,
# and drop clusters whose registers all lie within the radius of another.
for {set round 0} {$round < 2} {incr round} {
  lassign [assign] nearest distance
  set moved {}
  set index 0
  foreach place $places {
    set group {}
    foreach x $register_x y $register_y owner $nearest {
      if {$owner == $index} {
        lappend group [list $x $y]
      }
    }
    set place_new $place
    if {[llength $group] > 0} {
      lassign [lindex $group 0] x y
      set u0 [expr {$x + $y}]
      set u1 $u0
      set v0 [expr {$x - $y}]
      set v1 $v0
      foreach point $group {
        lassign $point x y
        set u0 [expr {min($u0, $x + $y)}]
        set u1 [expr {max($u1, $x + $y)}]
        set v0 [expr {min($v0, $x - $y)}]
        set v1 [expr {max($v1, $x - $y)}]
      }
      set cx [expr {int(($u0 + $u1 + $v0 + $v1) / 4)}]
      set cy [expr {int(($u0 + $u1 - $v0 - $v1) / 4)}]
      set reach 0
      foreach point $group {
        lassign $point x y
        set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$reach <= $radius && [free_place $cx $cy]} {
        set place_new [list $cx $cy]
      }
    }
    lappend moved $place_new
    incr index
  }
  set places $moved

  # Smallest groups are tried first
  lassign [assign] nearest distance
  set sizes [lrepeat [llength $places] 0]
  foreach owner $nearest {
    lset sizes $owner [expr {[lindex $sizes $owner] + 1}]
  }
  set order [lsort -integer -indices $sizes]
  set kept [lrepeat [llength $places] 1]
  foreach candidate $order {
    set needed 0
    foreach x $register_x y $register_y owner $nearest {
      if {$owner != $candidate} {
        continue
      }
      set covered 0
      set index 0
      foreach place $places keep $kept {
        if {$keep && $index != $candidate} {
          lassign $place px py
          if {abs($x - $px) + abs($y - $py) <= $radius} {
            set covered 1
            break
          }
        }
        incr index
      }
      if {!$covered} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lset kept $candidate 0
    }
  }
  set remaining {}
  foreach place $places keep $kept {
    if {$keep} {
      lappend remaining $place
    }
  }
  set places $remaining
}
lassign [assign] nearest distance
set reach [tcl::mathfunc::max {*}$distance]
set clusters [llength $places]

# ----------------------------------------------------------------------------
# Cells per cluster
# ----------------------------------------------------------------------------

# The share is spread evenly, and the clusters that serve most registers
# take the remainder. Below three cells a cluster loses its guarantee, so
# three is the least, even above the share.
set sizes [lrepeat $clusters 0]
foreach owner $nearest {
  lset sizes $owner [expr {[lindex $sizes $owner] + 1}]
}
set each  [expr {max(3, $wanted / $clusters)}]
set extra [expr {max(0, $wanted - $each * $clusters)}]
set counts [lrepeat $clusters $each]
foreach index [lrange [lsort -integer -decreasing -indices $sizes] 0 [expr {$extra - 1}]] {
  lset counts $index [expr {$each + 1}]
}

# ----------------------------------------------------------------------------
# Cells, inputs tied low
# ----------------------------------------------------------------------------

# A cluster stands in rows of up to about 2 um, stacked upward, so that
# legalization moves its cells little. Each pass through the recipe gets a
# tie cell of its own.
set tie_master [$db findMaster TIELOx1$suffix]
set row_width  [expr {int(2.0 * $dbu)}]
set row_height [$tie_master getHeight]

proc put {inst} {
  upvar x x y y left left row_width row_width row_height row_height
  set width [[$inst getMaster] getWidth]
  if {$x > $left && $x + $width > $left + $row_width} {
    set x $left
    set y [expr {$y + $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  set x [expr {$x + $width}]
}

set made 0
set index 0
set lows {}
foreach place $places count $counts {
  lassign $place cx cy
  set left [expr {$cx - $row_width / 2}]
  set x $left
  set y $cy
  for {set number 0} {$number < $count} {incr number} {
    set slot [expr {$number % [llength $recipe]}]
    if {$slot == 0} {
      set pass [expr {$number / [llength $recipe]}]
      set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$pass"]
      set low [odb::dbNet_create $block "spare_${index}_low_$pass"]
      [$tie findITerm L] connect $low
      lappend lows $low
      put $tie
    }
    set master [$db findMaster [lindex $recipe $slot]$suffix]
    set inst [odb::dbInst_create $block $master "spare_${index}_$number"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    put $inst
    incr made
  }
  incr index
}
foreach low $lows {
  $low setDoNotTouch 1
}
global_connect
utl::info FLW 941 "Spares: $made gates in $index clusters for $logic logic cells and $registers registers."
utl::info FLW 943 [format "Spares: farthest register %.1f um from its cluster (%d clusters placed first)." \
  [expr {double($reach) / $dbu}] $first_count]
