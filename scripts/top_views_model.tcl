# ============================================================================
# top_views_model.tcl -- timing model of the routed top, one corner
# ============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output. Both levels are read as their final
# netlists with their extracted parasitics, as in flat timing.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "VIEW cannot run: $path is missing"
    exit 1
  }
  return $path
}

set start  [clock seconds]
set corner [setting VIEW_CORNER]
set out    [setting VIEW_OUT]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach library [setting VIEW_LIBS] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting VIEW_SLICE_NETLIST]]
read_verilog [need_file [setting VIEW_TOP_NETLIST]]
link_design qce_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == qce_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "VIEW cannot run: [llength $slices] slice instances, not 8"
  exit 1
}
read_spef [need_file [setting VIEW_TOP_SPEF]]
foreach slice $slices {
  read_spef -path $slice [need_file [setting VIEW_SLICE_SPEF]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints come without the driving cells, which the model would
# count into every arc
set ::clock_tree_built 1
read_sdc [need_file [setting VIEW_SDC]]
set_propagated_clock [all_clocks]

# core_clk_out is generated from the PLL output, an inner pin, so the model
# can hold no arc for it. Left in, it becomes an arc from the port to
# itself, which a reader takes as a timing group on an output.
foreach clock [get_clocks -quiet core_clk_out] {
  delete_generated_clock $clock
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name qce_top_$corner -cell_name qce_top $out
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "VIEW qce_top_$corner written in [expr {[clock seconds] - $start}] s"
