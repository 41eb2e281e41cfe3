# ============================================================================
# qce_slice.func.sdc -- functional mode constraints of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The speed grade (QCE_SPEED_GRADE, in MHz) sets the core period alone. Every
# other figure here is in ps and stays as derived for the 800 MHz grade.
set speed_grade  [expr {[info exists ::env(QCE_SPEED_GRADE)] ? $::env(QCE_SPEED_GRADE) : 800}]
set core_periods [dict create 800 1250 900 1111]
if {![dict exists $core_periods $speed_grade]} {
  error "speed grade $speed_grade is not 800 or 900"
}
set core_period  [dict get $core_periods $speed_grade]

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so the shift paths are timed in
# their own mode at the scan clock.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the slice's registers. Each
# spine port is one register-to-register wire between a spine station and
# the slice. The top's side holds the station's clock-to-output (about 70 ps
# at the slow corner), up to 100 ps of skew between the levels and a wire of
# at most about 120 um along the slice's spine edge (about 150 ps buffered),
# so some 320 ps. It is given 60% of the period (750 ps), and the slice keeps
# 465 ps after uncertainty for an input buffer and setup, or for the ready
# inputs and the reset, which reach their registers through a fanout tree.
# Outputs leave from registers, so clock-to-output and the port buffer fit
# the same 465 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set spine_inputs  [get_ports -filter "direction == input"  {rst_n db_* fd_* cpl_* cmd_* fetch_* cqe_* msix_*}]
set spine_outputs [get_ports -filter "direction == output" {ready db_* fd_* cpl_* fetch_* cqe_* msix_* err_*}]
set_input_delay  {*}$core -max 750 $spine_inputs
set_input_delay  {*}$core -min 0   $spine_inputs
set_output_delay {*}$core -max 750 $spine_outputs
set_output_delay {*}$core -min 0   $spine_outputs

# The scan ports go to the top's bottom edge without a station. The top's
# side is its own 40% port budget (500 ps) and up to 300 ps of buffered wire
# between the bottom edge and row 3, so 800 ps each way. Note that scan_out
# is tied low until the chains are stitched in the layout, so its budget
# binds only from then on, and the views must be written after stitching.
set_input_delay  {*}$core -max 800 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 800 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
