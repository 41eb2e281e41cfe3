# ============================================================================
# spares.tcl -- spare gates for metal-only changes
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set share  $::env(SPARE_SHARE)
set suffix "_ASAP7_75t_R"
set recipe {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI21x1 XOR2x1 AND2x2}

# Spare flops are left out: with a tied clock they would stand as unclocked
# registers in the timing checks.

# Cell count of the logic, without taps and macros
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic
  }
}
set wanted   [expr {int(ceil($share * $logic))}]
set clusters [expr {int(ceil(double($wanted) / [llength $recipe]))}]

# ----------------------------------------------------------------------------
# Cluster places on a grid over the rows, clear of macros and their halos
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set blocks {}
set margin [expr {int(4.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc in_blocks {x y} {
  upvar blocks blocks
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set places {}
set columns [expr {int(ceil(sqrt($clusters * 1.5)))}]
while {[llength $places] < $clusters} {
  set places {}
  set rows [expr {int(ceil(double($clusters) / $columns)) + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      if {![in_blocks $x $y]} {
        lappend places [list [expr {int($x)}] [expr {int($y)}]]
      }
    }
  }
  incr columns
}
set places [lrange $places 0 [expr {$clusters - 1}]]

# ----------------------------------------------------------------------------
# Cells, inputs tied low
# ----------------------------------------------------------------------------

set tie_master [$db findMaster TIELOx1$suffix]
set made 0
set index 0
foreach place $places {
  lassign $place x y
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set low [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set number 0
  foreach cell $recipe {
    set inst [odb::dbInst_create $block [$db findMaster $cell$suffix] "spare_${index}_$number"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr number
    incr made
  }
  $low setDoNotTouch 1
  incr index
}
global_connect
utl::info FLW 941 "Spares: $made gates in $index clusters for $logic logic cells."
