# ============================================================================
# cts_post.tcl -- memory clocks back, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# Memory clock pins back on their gates
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}
utl::info FLW 962 "Clock tree: [llength $::memory_clock_pins] memory clock pins back on their gates."

# The port budgets count from the mean clock arrival at the registers, which
# is known only now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
