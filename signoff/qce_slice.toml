# ============================================================================
# qce_slice.toml -- sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/qce_slice.limits.toml"
design  = "designs/qce_slice.json"

[files]
synth = "build/qce_slice/synth/qce_slice.v"
def   = "build/qce_slice/final/qce_slice.def"
gds   = "build/qce_slice/final/qce_slice.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qce_slice.shift.sdc"]

# Macros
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

# Slice port budgets, derived from the top's boundary paths in the specification
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Structure
[[allow]]
what   = "constant_output"
names  = ["fetch_data[0]", "fetch_data[1]", "fetch_data[2]", "fetch_data[3]", "fetch_data[4]", "fetch_data[5]"]
reason = "fetch requests address 64-byte SQ entries, so the low six address bits are always 0"
