# ============================================================================
# heavy_load.sdc -- core_clk_out loaded far beyond its budget
# ============================================================================
# Read after the functional constraints, 300 fF on the pin delays the port
# buffer's edge by well over the allowed offset, so the check must fail.
set_load 300 [get_ports core_clk_out]
