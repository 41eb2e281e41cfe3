# ============================================================================
# qce_slice.flow.sdc -- layout constraints, shift paths included
# ============================================================================

# The layout is closed on the functional constraints with the scan enable
# left free, so that placement, the tree and the repairs also time the shift
# paths (scan flop output to the next scan input) and repair their hold.
# Setup of a shift path met at the core clock is met at the scan clock. The
# sign-off modes hold the enable by case analysis. FUNC_SDC names the
# functional constraints, or a copy of them without the input drivers when
# the timing views are written.
source $::env(FUNC_SDC)

unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable reaches every scan flop and the memories' clock gates through a
# buffer tree. It is given the 40% input budget of a scan port, so that the
# tree and the gates' enable check stay within the core clock period.
set scan_enable [at_mean_arrival core_clk]
set_input_delay {*}$scan_enable -max 500 [get_ports scan_en]
set_input_delay {*}$scan_enable -min 0   [get_ports scan_en]
