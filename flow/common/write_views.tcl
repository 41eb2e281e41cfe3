# ============================================================================
# write_views.tcl -- abstract and timing model of a hardened block
# ============================================================================

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# Libraries of one corner only: with several loaded, every model would take
# the slow corner's clock-to-output
if {$::env(VIEW_KIND) eq "liberty"} {
  set cell_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
  if {![dict exists $cell_libraries $corner]} {
    utl::error FLW 981 "Unknown view corner '$corner'."
  }
  source $::env(PLATFORM_TCL)
  foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Abstract: every layer in use is blocked over the die, pins stay open
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# Constraints are read once for the loads, and once more after extraction,
# so that the port delays count from the mean arrival of the built tree
set ::clock_tree_built 0
source $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 6_* $::env(VIEW_STAGE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_OUT).spef
  read_spef $::env(VIEW_OUT).spef
  file delete $::env(VIEW_OUT).spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_OUT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
