# ============================================================================
# qce_top_g900.toml -- design and bench of the top at the 900 MHz grade
# ============================================================================

# Only the 800 MHz grade is laid out and signed off (specification, section
# 9.5). This configuration runs the design and bench checks with the macro
# QCE_SPEED_GRADE set to 900: signoff run ... --only design,bench.

include  = ["signoff/qce_top.limits.toml"]
design   = "designs/qce_top_g900.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qce_top.shift.sdc"]

# Macros
[[macro]]
name = "qce_slice"
lef  = "build/qce_slice/views/qce_slice.lef"
gds  = "build/qce_slice/final/qce_slice.gds"
lib  = { slow = "build/qce_slice/views/qce_slice_ss.lib", typical = "build/qce_slice/views/qce_slice_tt.lib", fast = "build/qce_slice/views/qce_slice_ff.lib" }

[[macro]]
name  = "qce_pll"
lef   = "views/qce_pll.lef"
lib   = { slow = "views/qce_pll_ss.lib", typical = "views/qce_pll_tt.lib", fast = "views/qce_pll_ff.lib" }
model = ["views/qce_pll.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ============================================================================
# Faults
# ============================================================================

# The 900 MHz grade's highest divider, FB_DIV 10 accepted
[[fault]]
patch = "tests/faults/divider_above_nine.patch"
fails = "bench:run/test=pll"
