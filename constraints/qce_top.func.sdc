# ============================================================================
# qce_top.func.sdc -- functional mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade (QCE_SPEED_GRADE, in MHz) sets the core period alone. Every
# other figure here is in ps and stays as derived for the 800 MHz grade.
set speed_grade  [expr {[info exists ::env(QCE_SPEED_GRADE)] ? $::env(QCE_SPEED_GRADE) : 800}]
set core_periods [dict create 800 1250 900 1111]
if {![dict exists $core_periods $speed_grade]} {
  error "speed grade $speed_grade is not 800 or 900"
}
set core_period  [dict get $core_periods $speed_grade]

# The core clock starts at the PLL output, the one inner pin that carries a
# clock, since the PLL's Liberty has no arc from the reference while it runs.
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
create_clock -name ref_clk  -period 10000 [get_ports ref_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_pclk]

# core_clk_out forwards the core clock to the neighbours' interface registers,
# so it is a clock at its port and has no output delay. Its edge against the
# port registers is checked by the clock-tree script.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 \
  [get_ports core_clk_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: no test mode, so the PLL runs unbypassed and the reset
# synchronizers act, and no scan shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take a 10% derate. They
# are loaded only where the slices are read as netlists, in flat timing.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
}

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Bottom edge streams
set bottom_inputs  [get_ports -filter "direction == input"  {db_* fd_* fetch_* cqe_* msix_*}]
set bottom_outputs [get_ports -filter "direction == output" {db_* fd_* fetch_* cqe_* msix_*}]
set_input_delay  {*}$core -max 450 $bottom_inputs
set_input_delay  {*}$core -min 0   $bottom_inputs
set_output_delay {*}$core -max 500 $bottom_outputs
set_output_delay {*}$core -min 0   $bottom_outputs

# Completions on the top edge
set_input_delay  {*}$core -max 650 [get_ports {cpl_valid cpl_data*}]
set_input_delay  {*}$core -min 0   [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -max 650 [get_ports cpl_ready]
set_output_delay {*}$core -min 0   [get_ports cpl_ready]

# Scan chains of the core and the slices
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
for {set bit 10} {$bit < 74} {incr bit} {
  lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

set_input_delay  {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Reference clock ports
# ----------------------------------------------------------------------------

set reference [at_mean_arrival ref_clk]

set_input_delay  {*}$reference -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$reference -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$reference -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$reference -min 0    [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets change at any time, so their input delay has no clock and
# counts from the pin.
set_input_delay 0 [get_ports {rst_n apb_presetn}]

# rst_n clears the core and reference reset synchronizers at any time. The
# core reset synchronizer releases two core cycles after rst_n rises, so its
# wire is bounded by one core period of the grade: the change then reaches
# both stages of each synchronizer in the same core cycle, and the release
# comes a full cycle later.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# apb_presetn clears only the APB reset synchronizer (apb_pclk) and the PLL
# control's reference reset synchronizer (ref_clk), at any time. A change
# must reach both stages of each in the same cycle of that clock, for which
# their 10 ns period would do. The bound is one core period of the grade, the
# rule of rst_n, which lies well inside 10 ns at both grades.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $core_period
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# APB to core: handshake levels into two-flop core-clock synchronizers, and
# command words that the APB block holds while the handshake is open and
# the core takes after the synchronized request. One core period of the
# grade bounds the words' skew against the request, well below the
# synchronizer's two core cycles.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB: handshake levels and the read-back word, held the same way.
# They launch on the core clock, so the same one core period of the grade
# bounds their skew against the acknowledge, far below the APB
# synchronizer's two APB cycles.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Reference to core: the PLL control's hold and the PLL's lock, which clear
# the core reset synchronizers at any time and are released through them
# two core cycles later. One core period of the grade bounds the wire, as
# for rst_n.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Reference to APB: the PLL control's acknowledge and hold and the PLL's lock
# into synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk] 10000
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]

# APB to reference: the PLL request into a synchronizer, and the requested
# divider and reset, which the APB block holds until the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk] 10000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# ----------------------------------------------------------------------------
# PLL pins
# ----------------------------------------------------------------------------

# Lock is launched by the PLL's lock detector at the PLL's reference pin,
# ahead of the reference tree, which is delayed to match the core tree for
# scan, so it races that tree into its reference synchronizer. The
# synchronizer takes the change in either cycle, so the hold check is false
# and the setup check keeps the reference period. The testbench's lock_phase
# case, at the end of its pll run, moves every lock change to a random phase
# up to 0.6 ns either side of the reference edge, and checks STATUS.PLL_LOCK,
# the core reset release and the ports' opening against bounds counted from
# that edge, with traffic after each relock.
set_false_path -hold -through [get_pins u_pll/lock] -to [get_clocks ref_clk]
