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

# ============================================================================
# Faults of the design review
# ============================================================================

# Finding 1, CQ full check without the wrap
[[fault]]
patch = "tests/faults/cq_full_no_wrap.patch"
fails = "bench:run/test=cq_full"

# Finding 2, phase 0 after the walk and old pointers after a re-create
[[fault]]
patch = "tests/faults/walk_phase_zero.patch"
fails = "bench:run/test=cq_full"

# Finding 3, a full CQ stalls the slice's completions
[[fault]]
patch = "tests/faults/full_cq_stalls_slice.patch"
fails = "bench:run/test=cq_full"

# Finding 4, a context write no longer releases the replay
[[fault]]
patch = "tests/faults/disable_keeps_parked.patch"
fails = "bench:run/test=disable"

# Finding 14, the walk leaves EN set
[[fault]]
patch = "tests/faults/walk_keeps_enable.patch"
fails = "bench:run/test=disable"

# Finding 19, inputs granted by fixed priority
[[fault]]
patch = "tests/faults/arbiter_fixed_priority.patch"
fails = "bench:run/test=merge"

# Finding 20, a context write keeps the parked completions
[[fault]]
patch = "tests/faults/write_keeps_parked.patch"
fails = "bench:run/test=model_cases"

# Finding 22, the count of passed context writes ignored
[[fault]]
patch = "tests/faults/held_completion_kept.patch"
fails = "bench:run/test=model_cases"

# Finding 68, a completion held behind another CQ's park after its own CQ has room
[[fault]]
patch = "tests/faults/second_full_cq_held.patch"
fails = "bench:run/test=model_cases"
