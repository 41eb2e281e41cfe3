# ============================================================================
# grt_post.tcl -- repair of the test control trees after global routing
# ============================================================================

# Both modes' constraints hold scan_en and test_mode by case analysis, so the
# stage's own repairs see their buffer trees as constant and leave their
# slew unchecked, while sign-off still judges slew on them. In R08 an INVx1
# that timing repair left on the scan_en tree drove 92 um of wire and eight
# inputs at 416 ps at SS against the 320 ps limit.
#
# Here the case analysis is lifted, slew and load are repaired on every net
# with a margin for the difference between the estimate and extraction, the
# moved cells are legalized and rerouted, and the case analysis is put back
# as the constraints set it.

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental

set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
