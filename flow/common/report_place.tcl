# ============================================================================
# report_place.tcl -- views and timing of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set out  $::env(REPORT_OUT)
set name $::env(REPORT_NAME)
file mkdir $out

# Views
write_def $out/$name.def
write_verilog $out/$name.v
if {!$::env(REPORT_TIMING)} {
  exit
}

# Setup on estimated wires, clocks ideal; the slow corner binds
estimate_parasitics -placement
report_wns -digits 1 > $out/setup_wns.rpt
report_tns -digits 1 > $out/setup_tns.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.rpt
