# ============================================================================
# qce_top.toml -- sign-off configuration of the assembly's top level
# ============================================================================

include = "signoff/qce_top.limits.toml"
design  = "designs/qce_top.json"
patience = 4

[files]
synth = "build/qce_top/synth/qce_top.v"
def   = "build/qce_top/final/qce_top.def"
gds   = "build/qce_top/final/qce_top.gds"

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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
