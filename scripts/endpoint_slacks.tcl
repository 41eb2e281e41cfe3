# ============================================================================
# endpoint_slacks.tcl -- worst setup path of every endpoint at a saved stage
# ============================================================================

# Loads a stage as the flow's reports do, reads the functional constraints
# again on the built tree, and writes one line for each endpoint at SS:
# slack in ps, startpoint and endpoint. Global route stages take their wires
# from the global routes, the final stage from its extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]] > 0} {
  set_case_analysis 0 [get_ports scan_en]
}

# The summary format gives startpoint, endpoint and slack of each path
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -format summary -digits 1
set summary [sta::redirect_string_end]

set out [open $::env(REPORT_OUT) w]
puts $out "# slack_ps startpoint endpoint; stage $stage, corner slow, core_clk period [get_property [get_clocks core_clk] period] ps"
set count 0
foreach line [split $summary "\n"] {
  if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
    puts $out [format "%.1f %s %s" $slack $start $end]
    incr count
  }
}
close $out
if {$count == 0} {
  puts "ENDPOINTS none read from the summary"
  exit 1
}
puts "ENDPOINTS $count written to $::env(REPORT_OUT)"
