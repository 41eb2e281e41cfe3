# ============================================================================
# qce_slice.shift.sdc -- scan shift mode constraints of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The timing views must be written without this line, since a driver on the
# clock port would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is held to 60% of the scan clock period each way. The scan
# ports have the top's 40% budget (4 ns) and at most 300 ps of wire outside
# the slice, and the spine ports one station wire, so the top keeps ample
# margin while the slice has almost 4 ns for a single register stage.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set spine_inputs  [get_ports -filter "direction == input"  {rst_n db_* fd_* cpl_* cmd_* fetch_* cqe_* msix_*}]
set spine_outputs [get_ports -filter "direction == output" {ready db_* fd_* cpl_* fetch_* cqe_* msix_* err_*}]
set_input_delay  {*}$scan -max 6000 $spine_inputs
set_input_delay  {*}$scan -min 0    $spine_inputs
set_output_delay {*}$scan -max 6000 $spine_outputs
set_output_delay {*}$scan -min 0    $spine_outputs

set_input_delay  {*}$scan -max 6000 [get_ports scan_in*]
set_input_delay  {*}$scan -min 0    [get_ports scan_in*]
set_output_delay {*}$scan -max 6000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0    [get_ports scan_out*]
