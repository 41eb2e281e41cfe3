# ============================================================================
# qce_top.toml -- sign-off configuration of the assembly's top level
# ============================================================================

include  = ["signoff/qce_top.limits.toml", "signoff/qce_top.common.toml"]
design   = "designs/qce_top.json"
patience = 4

[files]
synth = "build/qce_top/synth/qce_top.v"
def   = "build/qce_top/final/qce_top.def"
gds   = "build/qce_top/final/qce_top.gds"

# ============================================================================
# Faults of the design review
# ============================================================================

# Finding 4, a one-entry queue accepted
[[fault]]
patch = "tests/faults/one_entry_accepted.patch"
fails = "bench:run/test=disable"

# Finding 5, core reset asserted on the core clock
[[fault]]
patch = "tests/faults/core_reset_on_clock.patch"
fails = "bench:run/test=resets,seed=2"

# Finding 5, divider values above 8 accepted
[[fault]]
patch = "tests/faults/divider_above_eight.patch"
fails = "bench:run/test=pll"

# Finding 15, the testbench's fetch engine reorders its reports
[[fault]]
patch = "tests/faults/reports_out_of_order.patch"
fails = "bench:run/test=fetch_order,seed=1"

# Finding 16, a context write done before its markers
[[fault]]
patch = "tests/faults/done_before_markers.patch"
fails = "bench:run/test=disable"
