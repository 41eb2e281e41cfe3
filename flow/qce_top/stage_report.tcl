# ============================================================================
# stage_report.tcl -- slack, hold, area and limits of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "3_place.sdc"}]

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(REPORT_PARASITICS)

set lines {}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  lappend lines [format "setup_wns_%s %.1f" $corner [worst_slack -max -corner $corner]]
  lappend lines [format "hold_wns_%s %.1f" $corner [worst_slack -min -corner $corner]]
}
lappend lines [format "setup_wns %.1f" [worst_slack -max]]
lappend lines [format "setup_tns %.1f" [total_negative_slack -max]]
lappend lines [format "hold_wns %.1f" [worst_slack -min]]
lappend lines [format "hold_tns %.1f" [total_negative_slack -min]]

set cells 0
set area  0.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.1f" $area]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [sta::redirect_string_end]
lappend lines "limit_violations [regexp -all -line {VIOLATED} $limits]"

set report [join $lines "\n"]
puts $report
set file [open $::env(REPORTS_DIR)/${stage}_judge.rpt w]
puts $file $report
close $file

sta::redirect_file_begin $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1
puts $limits
sta::redirect_file_end
