# ============================================================================
# qce_top_g900.toml -- sign-off configuration of the assembly's top level at
# the 900 MHz grade
# ============================================================================

# The same top as signoff/qce_top.toml, built with SPEED_GRADE=900 into
# build/g900 on the 900 MHz slice, whose views and sign-off report it reads.
# The constraints read the grade from QCE_SPEED_GRADE, and the design and
# bench from the macro of the same name.

include  = ["signoff/qce_top_g900.limits.toml"]
design   = "designs/qce_top_g900.json"
patience = 4

[files]
synth = "build/g900/qce_top/synth/qce_top.v"
def   = "build/g900/qce_top/final/qce_top.def"
gds   = "build/g900/qce_top/final/qce_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qce_top.func.sdc"]
vars = { QCE_SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/qce_top.shift.sdc"]
vars = { QCE_SPEED_GRADE = "900" }

# Macros
[[macro]]
name = "qce_slice"
lef  = "build/g900/qce_slice/views/qce_slice.lef"
gds  = "build/g900/qce_slice/final/qce_slice.gds"
lib  = { slow = "build/g900/qce_slice/views/qce_slice_ss.lib", typical = "build/g900/qce_slice/views/qce_slice_tt.lib", fast = "build/g900/qce_slice/views/qce_slice_ff.lib" }
report = "build/g900/signoff/qce_slice_g900/report.json"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "apb_presetn", "u_pll.lock", "u_pll_control.hold"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage",
          "u_port_reset_sync.first_stage", "u_port_reset_sync.second_stage",
          "u_ref_core_reset_sync.first_stage", "u_ref_core_reset_sync.second_stage",
          "u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage",
          "u_ref_apb_reset_sync.first_stage", "u_ref_apb_reset_sync.second_stage"]
reason = "the reset ports, the raw lock and the PLL control's hold assert each domain's reset at once through its reset synchronizer, which releases it on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.command_request", "u_command_core.acknowledge", "u_command_core.busy"]
reason = "context command request, acknowledge and busy levels of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_error_core.request", "u_apb.error_acknowledge"]
reason = "error log request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.pll_request", "u_pll_control.acknowledge", "u_pll_control.hold"]
to     = ["u_pll_control.u_request_sync.first_stage", "u_apb.u_pll_acknowledge_sync.first_stage",
          "u_apb.u_pll_hold_sync.first_stage"]
reason = "PLL control request and acknowledge levels, and the hold level read back as PLL_BUSY"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
to     = ["u_apb.u_pll_lock_sync.first_stage"]
reason = "PLL lock, read back as STATUS.PLL_LOCK"

[[crossing]]
scheme = "synchroniser"
from   = ["walks_done", "u_port_reset_sync.second_stage"]
to     = ["u_apb.u_core_ready_sync.first_stage"]
reason = "core-ready level, read back as STATUS.CORE_READY"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.command_context", "u_apb.command_read", "u_apb.command_qid"]
to     = ["u_command_core.launch_data", "u_command_core.command_slice"]
reason = "context command words, held by the APB block while its request is open and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_command_core.readback"]
to     = ["u_apb.read_context", "u_apb.read_pointers"]
reason = "read-back words, held by the core until the next command and taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.pll_divider", "u_apb.pll_reset"]
to     = ["u_pll_control.sampled_divider", "u_pll_control.sampled_reset"]
reason = "requested PLL divider and reset, held by the APB block until the acknowledge and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_error_core.held_flags", "u_error_core.held_qid", "u_error_core.held_qid_valid"]
to     = ["u_apb.err_flags", "u_apb.err_qid"]
reason = "error flags and queue number, held by the core while its request is open and taken after the synchronized request"

[[crossing]]
scheme = "static"
from   = ["u_slice_*.fetch_data[0]", "u_slice_*.fetch_data[1]", "u_slice_*.fetch_data[2]",
          "u_slice_*.fetch_data[3]", "u_slice_*.fetch_data[4]", "u_slice_*.fetch_data[5]"]
reason = "fetch requests address 64-byte SQ entries, so each slice ties the low six address bits to 0 and its view gives them no arc"

# Supplies
# Feed points of the bumps: where each 16 um bump pad covers an M9 strap of
# its net. Written by flow/qce_top/bumps.tcl into the floorplan's reports
# (power_sources.toml) and copied here unchanged.
[power]
sources.VDD = [
  ["M9", 97.040, 19.890],
  ["M9", 88.400, 19.890],
  ["M9", 174.800, 19.890],
  ["M9", 166.160, 19.890],
  ["M9", 140.240, 59.670],
  ["M9", 131.600, 59.670],
  ["M9", 209.360, 59.670],
  ["M9", 200.720, 59.670],
  ["M9", 19.280, 99.450],
  ["M9", 10.640, 99.450],
  ["M9", 97.040, 99.450],
  ["M9", 88.400, 99.450],
  ["M9", 174.800, 99.450],
  ["M9", 166.160, 99.450],
  ["M9", 62.480, 139.230],
  ["M9", 53.840, 139.230],
  ["M9", 140.240, 139.230],
  ["M9", 131.600, 139.230],
  ["M9", 209.360, 139.230],
  ["M9", 200.720, 139.230],
  ["M9", 19.280, 179.010],
  ["M9", 10.640, 179.010],
  ["M9", 97.040, 179.010],
  ["M9", 88.400, 179.010],
  ["M9", 174.800, 179.010],
  ["M9", 166.160, 179.010],
  ["M9", 62.480, 218.790],
  ["M9", 53.840, 218.790],
  ["M9", 140.240, 218.790],
  ["M9", 131.600, 218.790],
  ["M9", 209.360, 218.790],
  ["M9", 200.720, 218.790],
  ["M9", 19.280, 258.570],
  ["M9", 10.640, 258.570],
  ["M9", 97.040, 258.570],
  ["M9", 88.400, 258.570],
  ["M9", 174.800, 258.570],
  ["M9", 166.160, 258.570],
  ["M9", 62.480, 298.350],
  ["M9", 53.840, 298.350],
  ["M9", 140.240, 298.350],
  ["M9", 131.600, 298.350],
  ["M9", 209.360, 298.350],
  ["M9", 200.720, 298.350],
  ["M9", 19.280, 338.130],
  ["M9", 10.640, 338.130],
  ["M9", 97.040, 338.130],
  ["M9", 88.400, 338.130],
  ["M9", 174.800, 338.130],
  ["M9", 166.160, 338.130],
  ["M9", 62.480, 377.910],
  ["M9", 53.840, 377.910],
  ["M9", 140.240, 377.910],
  ["M9", 131.600, 377.910],
  ["M9", 209.360, 377.910],
  ["M9", 200.720, 377.910],
  ["M9", 19.280, 417.690],
  ["M9", 10.640, 417.690],
  ["M9", 97.040, 417.690],
  ["M9", 88.400, 417.690],
  ["M9", 174.800, 417.690],
  ["M9", 166.160, 417.690],
  ["M9", 62.480, 457.470],
  ["M9", 53.840, 457.470],
  ["M9", 140.240, 457.470],
  ["M9", 131.600, 457.470],
  ["M9", 209.360, 457.470],
  ["M9", 200.720, 457.470]
]
sources.VSS = [
  ["M9", 135.920, 19.890],
  ["M9", 127.280, 19.890],
  ["M9", 213.680, 19.890],
  ["M9", 205.040, 19.890],
  ["M9", 101.360, 59.670],
  ["M9", 92.720, 59.670],
  ["M9", 179.120, 59.670],
  ["M9", 170.480, 59.670],
  ["M9", 58.160, 99.450],
  ["M9", 49.520, 99.450],
  ["M9", 135.920, 99.450],
  ["M9", 127.280, 99.450],
  ["M9", 213.680, 99.450],
  ["M9", 205.040, 99.450],
  ["M9", 23.600, 139.230],
  ["M9", 14.960, 139.230],
  ["M9", 101.360, 139.230],
  ["M9", 92.720, 139.230],
  ["M9", 179.120, 139.230],
  ["M9", 170.480, 139.230],
  ["M9", 58.160, 179.010],
  ["M9", 49.520, 179.010],
  ["M9", 135.920, 179.010],
  ["M9", 127.280, 179.010],
  ["M9", 213.680, 179.010],
  ["M9", 205.040, 179.010],
  ["M9", 23.600, 218.790],
  ["M9", 14.960, 218.790],
  ["M9", 101.360, 218.790],
  ["M9", 92.720, 218.790],
  ["M9", 179.120, 218.790],
  ["M9", 170.480, 218.790],
  ["M9", 58.160, 258.570],
  ["M9", 49.520, 258.570],
  ["M9", 135.920, 258.570],
  ["M9", 127.280, 258.570],
  ["M9", 213.680, 258.570],
  ["M9", 205.040, 258.570],
  ["M9", 23.600, 298.350],
  ["M9", 14.960, 298.350],
  ["M9", 101.360, 298.350],
  ["M9", 92.720, 298.350],
  ["M9", 179.120, 298.350],
  ["M9", 170.480, 298.350],
  ["M9", 58.160, 338.130],
  ["M9", 49.520, 338.130],
  ["M9", 135.920, 338.130],
  ["M9", 127.280, 338.130],
  ["M9", 213.680, 338.130],
  ["M9", 205.040, 338.130],
  ["M9", 23.600, 377.910],
  ["M9", 14.960, 377.910],
  ["M9", 101.360, 377.910],
  ["M9", 92.720, 377.910],
  ["M9", 179.120, 377.910],
  ["M9", 170.480, 377.910],
  ["M9", 58.160, 417.690],
  ["M9", 49.520, 417.690],
  ["M9", 135.920, 417.690],
  ["M9", 127.280, 417.690],
  ["M9", 213.680, 417.690],
  ["M9", 205.040, 417.690],
  ["M9", 23.600, 457.470],
  ["M9", 14.960, 457.470],
  ["M9", 101.360, 457.470],
  ["M9", 92.720, 457.470],
  ["M9", 179.120, 457.470],
  ["M9", 170.480, 457.470]
]
sources.VDDPLL = [
  ["M9", 19.280, 30.000],
  ["M9", 10.640, 30.000]
]
sources.VSSPLL = [
  ["M9", 49.520, 30.000],
  ["M9", 40.880, 30.000]
]

# Structure
[[allow]]
what   = "constant_output"
names  = [
  "cqe_data[176]", "cqe_data[177]", "cqe_data[178]", "cqe_data[179]",
  "cqe_data[180]", "cqe_data[181]", "cqe_data[182]", "cqe_data[183]",
  "cqe_data[184]", "cqe_data[185]", "cqe_data[186]", "cqe_data[187]",
  "cqe_data[188]", "cqe_data[189]", "cqe_data[190]", "cqe_data[191]",
  "cqe_data[203]", "cqe_data[204]", "cqe_data[205]", "cqe_data[206]",
  "cqe_data[207]", "cqe_data[208]", "cqe_data[209]", "cqe_data[210]",
  "cqe_data[211]", "cqe_data[212]", "cqe_data[213]", "cqe_data[214]",
  "cqe_data[215]", "cqe_data[216]", "cqe_data[217]", "cqe_data[218]",
  "cqe_data[219]", "cqe_data[220]", "cqe_data[221]", "cqe_data[222]",
  "cqe_data[223]", "cqe_data[224]", "cqe_data[225]", "cqe_data[226]",
  "cqe_data[227]", "cqe_data[228]", "cqe_data[229]", "cqe_data[230]",
  "cqe_data[231]", "cqe_data[232]", "cqe_data[233]", "cqe_data[234]",
  "cqe_data[235]", "cqe_data[236]", "cqe_data[237]", "cqe_data[238]",
  "cqe_data[239]", "cqe_data[240]", "cqe_data[241]", "cqe_data[242]",
  "cqe_data[243]", "cqe_data[244]", "cqe_data[245]", "cqe_data[246]",
  "cqe_data[247]", "cqe_data[248]", "cqe_data[249]", "cqe_data[250]",
  "cqe_data[251]", "cqe_data[252]", "cqe_data[253]", "cqe_data[254]",
  "cqe_data[255]", "fetch_data[48]", "fetch_data[49]", "fetch_data[50]",
  "fetch_data[51]", "fetch_data[52]", "fetch_data[53]", "fetch_data[54]",
  "fetch_data[55]", "fetch_data[56]", "fetch_data[57]", "fetch_data[58]",
  "fetch_data[59]", "fetch_data[60]", "fetch_data[61]", "fetch_data[62]",
  "fetch_data[63]", "fetch_data[75]", "fetch_data[76]", "fetch_data[77]",
  "fetch_data[78]", "fetch_data[79]", "fetch_data[92]", "fetch_data[93]",
  "fetch_data[94]", "fetch_data[95]", "fetch_data[108]", "fetch_data[109]",
  "fetch_data[110]", "fetch_data[111]", "fetch_data[112]", "fetch_data[113]",
  "fetch_data[114]", "fetch_data[115]", "fetch_data[116]", "fetch_data[117]",
  "fetch_data[118]", "fetch_data[119]", "fetch_data[120]", "fetch_data[121]",
  "fetch_data[122]", "fetch_data[123]", "fetch_data[124]", "fetch_data[125]",
  "fetch_data[126]", "fetch_data[127]", "msix_data[11]", "msix_data[12]",
  "msix_data[13]", "msix_data[14]", "msix_data[15]", "msix_data[22]",
  "msix_data[23]", "msix_data[24]", "msix_data[25]", "msix_data[26]",
  "msix_data[27]", "msix_data[28]", "msix_data[29]", "msix_data[30]",
  "msix_data[31]"
]
reason = "reserved fields of the fetch request, entry and MSI-X request, and the address bits above 47, are driven 0 as the interface specification requires"

[[allow]]
what   = "unread_input"
names  = [
  "cpl_data[95]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]",
  "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]",
  "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]",
  "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]",
  "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]",
  "cpl_data[126]", "cpl_data[127]", "db_data[54]", "db_data[55]",
  "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]",
  "db_data[61]", "db_data[62]", "db_data[63]", "fd_data[11]", "fd_data[12]",
  "fd_data[13]", "fd_data[14]", "fd_data[15]", "fd_data[28]", "fd_data[29]",
  "fd_data[30]", "fd_data[31]"
]
reason = "reserved fields of the doorbell, fetch-done report and completion, which the interface specification says are ignored"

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

# Finding 57, the 900 MHz grade's highest divider, FB_DIV 10 accepted
[[fault]]
patch = "tests/faults/divider_above_nine.patch"
fails = "bench:run/test=pll"

# Finding 15, the testbench's fetch engine reorders its reports
[[fault]]
patch = "tests/faults/reports_out_of_order.patch"
fails = "bench:run/test=fetch_order,seed=1"

# Finding 16, a context write done before its markers
[[fault]]
patch = "tests/faults/done_before_markers.patch"
fails = "bench:run/test=disable"
