# ============================================================================
# clock_plan.tcl -- trunk and H-tree tap points of the core clock
# ============================================================================

# The trunk leaves the PLL's clk_out pin, runs along the bottom band to the
# foot of the spine and up to its centre. The H-tree splits there to the
# middle of each half (rows 0 and 1, rows 2 and 3), then to each row's
# centre, and each row's tap drives the clk pins of its two slices at the
# middle of their spine edges. Every slice pin is then the same wire length
# from the centre. The report lists the tap points and the lengths, on which
# the buffers of the next step are placed.

# Run alone, the script loads the placed design
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
}

proc pin_xy {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set pll    [lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "qce_pll" ? [$inst getName] : [continue]}
}] 0]
set source [pin_xy $pll clk_out]

# Slice clock pins by row
set rows {}
for {set row 0} {$row < 4} {incr row} {
  set left  [pin_xy u_slice_[expr {2 * $row}] clk]
  set right [pin_xy u_slice_[expr {2 * $row + 1}] clk]
  lappend rows [list $left $right]
}

# Taps: spine middle in x, row centres, half centres and the tree centre
set spine_x [expr {([lindex $rows 0 0 0] + [lindex $rows 0 1 0]) / 2}]
set row_taps [lmap row $rows {list $spine_x [expr {([lindex $row 0 1] + [lindex $row 1 1]) / 2}]}]
set half_taps [list \
  [list $spine_x [expr {([lindex $row_taps 0 1] + [lindex $row_taps 1 1]) / 2}]] \
  [list $spine_x [expr {([lindex $row_taps 2 1] + [lindex $row_taps 3 1]) / 2}]]]
set centre [list $spine_x [expr {([lindex $half_taps 0 1] + [lindex $half_taps 1 1]) / 2}]]
set foot   [list $spine_x [lindex $source 1]]

set lines {}
lappend lines [format "%-22s %8s %8s %10s" point x_um y_um from_pll_um]
set trunk [expr {[manhattan $source $foot] + [manhattan $foot $centre]}]
lappend lines [format "%-22s %8.2f %8.2f %10.1f" "PLL clk_out"  {*}$source 0.0]
lappend lines [format "%-22s %8.2f %8.2f %10.1f" "spine foot"   {*}$foot [manhattan $source $foot]]
lappend lines [format "%-22s %8.2f %8.2f %10.1f" "tree centre"  {*}$centre $trunk]
for {set half 0} {$half < 2} {incr half} {
  set tap [lindex $half_taps $half]
  set to_half [expr {$trunk + [manhattan $centre $tap]}]
  lappend lines [format "%-22s %8.2f %8.2f %10.1f" "half $half" {*}$tap $to_half]
  for {set row [expr {2 * $half}]} {$row < 2 * $half + 2} {incr row} {
    set row_tap [lindex $row_taps $row]
    set to_row [expr {$to_half + [manhattan $tap $row_tap]}]
    lappend lines [format "%-22s %8.2f %8.2f %10.1f" "row $row" {*}$row_tap $to_row]
    foreach side {0 1} {
      set pin [lindex $rows $row $side]
      lappend lines [format "%-22s %8.2f %8.2f %10.1f" "u_slice_[expr {2 * $row + $side}]/clk" \
        {*}$pin [expr {$to_row + [manhattan $row_tap $pin]}]]
    }
  }
}

set report [join $lines "\n"]
puts $report
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/clock_plan.rpt w]
  puts $file $report
  close $file
}
