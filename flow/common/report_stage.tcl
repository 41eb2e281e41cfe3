# ============================================================================
# report_stage.tcl -- timing, clock tree and area of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
set out $::env(REPORT_OUT)
file mkdir $out

# Wires: estimated from placement or global routes, or extracted
switch $::env(REPORT_WIRES) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$::env(DESIGN_NAME).spef
    read_spef $out/$::env(DESIGN_NAME).spef
  }
}

# Port delays count from the register nearest the mean clock arrival on
# these wires, as at sign-off
if {$::env(REPORT_WIRES) ne "placement"} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Summary
set summary [open $out/timing.rpt w]
puts $summary "stage $::env(REPORT_STAGE), wires $::env(REPORT_WIRES)"
foreach corner $::env(CORNERS) {
  puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

# Paths, limits, clock tree and area
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/hold_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $out/clock_$corner.rpt
  report_clock_latency -corner $corner -digits 1 >> $out/clock_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.rpt
exec cat $out/area.rpt >> $out/timing.rpt
