# ============================================================================
# grt_judge.tcl -- readiness of a global route for detailed routing
# ============================================================================

# The flow routes without -allow_congestion, so a route that ends with
# overflow has already stopped the stage. Timing on the global route's
# parasitics must be within the floors of the configuration.
set setup  [worst_slack -max]
set hold   [worst_slack -min]
set ready  [expr {$setup >= $::env(GRT_SETUP_FLOOR) && $hold >= $::env(GRT_HOLD_FLOOR)}]

set report [open $::env(REPORTS_DIR)/grt_judgement.rpt w]
puts $report "overflow      0 (the route ends without -allow_congestion)"
puts $report [format "setup slack   %.1f ps (floor %s)" $setup $::env(GRT_SETUP_FLOOR)]
puts $report [format "hold slack    %.1f ps (floor %s)" $hold $::env(GRT_HOLD_FLOOR)]
puts $report [expr {$ready ? "verdict route" : "verdict stop"}]
close $report
utl::info FLW 971 [format "Global route: setup %.1f ps, hold %.1f ps, %s." $setup $hold \
  [expr {$ready ? "ready for detailed routing" : "not ready for detailed routing"}]]
