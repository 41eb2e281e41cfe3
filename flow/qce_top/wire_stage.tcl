# ============================================================================
# wire_stage.tcl -- launch-to-station wire stages of the spine buses
# ============================================================================

# For every input pin of the left slice of each row, the station register
# that drives it is found by timing, then the worst path into that register,
# whose start point is the launch register in a band. Each bus gets its worst
# path (distance between the two registers, arrival and setup slack) and the
# longest distance. Run on a placed database with parasitics estimated.

# Run alone, the script loads the placed design
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
}

proc instance_xy {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc worst_path_to {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  return [lindex $paths 0]
}

set buses {db_valid db_data fd_valid fd_data cpl_valid cpl_data cmd_valid cmd_data}
set lines {}
lappend lines [format "%-4s %-10s %6s %-40s %-40s %8s %9s %9s" \
  row bus paths "launch (worst)" "station (worst)" dist_um arrival_ps slack_ps]

foreach row {0 1 2 3} {
  set slice u_slice_[expr {2 * $row}]
  foreach bus $buses {
    set worst ""
    set longest 0.0
    set count 0
    foreach slice_pin [get_pins $slice/${bus}*] {
      set into_slice [worst_path_to $slice_pin]
      if {$into_slice eq ""} {
        continue
      }
      set station_clock [get_property $into_slice startpoint]
      set station_inst  [$station_clock instance]
      set station_data  [get_pins -of_objects $station_inst -filter "direction == input && is_clock == 0"]
      set into_station  [worst_path_to $station_data]
      if {$into_station eq ""} {
        continue
      }
      incr count
      set launch [get_property $into_station startpoint]
      lassign [instance_xy $launch] launch_x launch_y
      lassign [instance_xy $station_clock] station_x station_y
      set distance [expr {abs($launch_x - $station_x) + abs($launch_y - $station_y)}]
      set longest  [expr {max($longest, $distance)}]
      set slack    [get_property $into_station slack]
      if {$worst eq "" || $slack < [lindex $worst 4]} {
        set worst [list [get_full_name [$launch instance]] [get_full_name $station_inst] \
          $distance [get_property $into_station arrival] $slack]
      }
    }
    if {$worst ne ""} {
      lassign $worst launch_name station_name distance arrival slack
      lappend lines [format "%-4d %-10s %6d %-40s %-40s %8.1f %9.1f %9.1f" \
        $row $bus $count $launch_name $station_name $distance $arrival $slack]
      lappend lines [format "%-4s %-10s %6s %-40s %-40s %8.1f" "" "" "" "" "longest" $longest]
    }
  }
}

set report [join $lines "\n"]
puts $report
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/wire_stage.rpt w]
  puts $file $report
  close $file
}
