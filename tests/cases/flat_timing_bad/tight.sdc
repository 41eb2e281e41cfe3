# ============================================================================
# tight.sdc -- one nanosecond of setup uncertainty on the core clock
# ============================================================================
# Read after the functional constraints, it leaves no path of the core clock
# its setup slack, so the flat timing check must fail.
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
