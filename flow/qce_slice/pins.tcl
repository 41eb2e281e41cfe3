# ============================================================================
# pins.tcl -- slice ports on the spine-side edge
# ============================================================================

# The slice as designed is the left-column copy (R0), so every signal port
# lies on the east edge, grouped by stream. The clock pin is in the middle of
# the edge, where the top-level tree reaches it. Streams from the top of the
# edge downwards: completions, context commands, doorbells, fetch-done
# reports, control and scan, fetch requests, entries, MSI-X requests, errors.

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set upper [concat \
  cpl_valid  [bus cpl_data 105]  cpl_credit \
  cmd_valid  [bus cmd_data 137] \
  db_valid   [bus db_data 34]    db_sq_credit db_cq_credit \
  fd_valid   [bus fd_data 20]    fd_credit \
  rst_n      ready               scan_en      [bus scan_in 8]]
set clock clk
set lower [concat \
  [bus scan_out 8] \
  fetch_valid fetch_ready [bus fetch_data 81] \
  cqe_valid   cqe_ready   [bus cqe_data 202] \
  msix_valid  msix_ready  [bus msix_data 20] \
  err_valid   [bus err_data 11]]

# ----------------------------------------------------------------------------
# Every port is listed once
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set listed [lsort [concat $upper $clock $lower]]
set ports  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {$listed ne $ports} {
  set missing {}
  foreach port $ports {
    if {$port ni $listed} {
      lappend missing $port
    }
  }
  utl::error FLW 921 "Pin order does not match the ports; not listed: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Free tracks on M4 and M6
# ----------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set edge_x [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu + 1.0}]
set top    [expr {double([$die yMax]) / $dbu - 1.0}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# M6 straps of the grid run along the edge, so their tracks are closed
set closed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
        lappend closed [list [expr {double([$sbox yMin]) / $dbu - 0.1}] [expr {double([$sbox yMax]) / $dbu + 0.1}]]
      }
    }
  }
}

proc track_free {y layer} {
  upvar closed closed
  if {$layer ne "M6"} {
    return 1
  }
  foreach range $closed {
    if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
      return 0
    }
  }
  return 1
}

set pitch  [dict create M4 0.048 M6 0.064]
set offset [dict create M4 0.012 M6 0.016]
set used   [dict create M4 {} M6 {}]

# Lowest free track of a layer at or above the wanted place, so that the
# pins keep their order along the edge
proc pick_track {want layer} {
  upvar pitch pitch offset offset used used closed closed
  set step  [dict get $pitch $layer]
  set first [dict get $offset $layer]
  set index [expr {int(ceil(($want - $first) / $step))}]
  for {set reach 0} {$reach < 400} {incr reach} {
    set candidate [expr {$index + $reach}]
    set y [expr {$first + $candidate * $step}]
    if {$candidate ni [dict get $used $layer] && [track_free $y $layer]} {
      dict lappend used $layer $candidate
      return $y
    }
  }
  utl::error FLW 922 "No free $layer track above $want."
}

# ----------------------------------------------------------------------------
# Placement, layers alternating
# ----------------------------------------------------------------------------

# Spreads a group evenly from the bottom of a stretch upwards
proc place_group {names from to} {
  upvar edge_x edge_x pitch pitch offset offset used used closed closed
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set index 0
  set last  $from
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set want  [expr {max($from + ($index + 0.5) * $step, $last + 0.05)}]
    set last  [pick_track $want $layer]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $last] -force_to_die_boundary
    incr index
  }
}

place_pin -pin_name $clock -layer M4 -location [list $edge_x [pick_track $middle M4]] -force_to_die_boundary
place_group [lreverse $upper] [expr {$middle + 0.5}] $top
place_group [lreverse $lower] $bottom [expr {$middle - 0.5}]
