# ============================================================================
# qce_top.shift.sdc -- scan shift mode constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The scan clock enters at ref_clk and reaches the core through the PLL's
# bypass arc, which test_mode enables.
create_clock -name scan_clk -period 10000 [get_ports ref_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_pclk]

# core_clk_out forwards the scan clock as it forwards the core clock in
# functional mode, so it has no output delay.
create_generated_clock -name core_clk_out -source [get_ports ref_clk] -master_clock scan_clk \
  -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test mode bypasses the PLL and holds the reset synchronizers
# released, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Streams and completions, held to 40% of the scan clock period
set scan_inputs  [get_ports -filter "direction == input"  {db_* fd_* fetch_* cqe_* msix_* cpl_*}]
set scan_outputs [get_ports -filter "direction == output" {db_* fd_* fetch_* cqe_* msix_* cpl_*}]
set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs

# Scan chains of the core, the reference domain and the slices
set chain_in  {}
set chain_out {}
for {set bit 0} {$bit < 74} {incr bit} {
  if {$bit == 8} continue
  lappend chain_in  [get_ports "scan_in\[$bit\]"]
  lappend chain_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$scan -max 4000 $chain_in
set_input_delay  {*}$scan -min 0    $chain_in
set_output_delay {*}$scan -max 4000 $chain_out
set_output_delay {*}$scan -min 0    $chain_out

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
# Clock domain crossings
# ----------------------------------------------------------------------------

# rst_n and apb_presetn reach only the reset synchronizers, which test mode
# holds released, so they have no path in this mode. They keep the 40% budget
# of every other port.
set_input_delay  {*}$scan -max 4000 [get_ports {rst_n apb_presetn}]
set_input_delay  {*}$scan -min 0    [get_ports {rst_n apb_presetn}]

# APB to scan clock: the APB block's handshakes into the core and the PLL
# control, through the same synchronizers as in functional mode. One scan
# clock period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks scan_clk] 10000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks scan_clk]

# Scan clock to APB: the handshakes back into the APB block.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks apb_clk] 10000
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# PLL pins
# ----------------------------------------------------------------------------

# Lock is launched at the PLL's reference pin, ahead of the delayed reference
# tree, as in functional mode. Its reference synchronizer takes the change in
# either cycle, so the hold check is false. The testbench's lock_phase case
# moves lock to random phases either side of the reference edge and checks
# that the design works whichever cycle takes the change.
set_false_path -hold -through [get_pins u_pll/lock] -to [get_clocks scan_clk]
