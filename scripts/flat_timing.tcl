# ============================================================================
# flat_timing.tcl -- flat timing of the top and its slices
# ============================================================================

# One mode and one corner a session: with several corners loaded a block's
# generated clock latency mixes them. Both levels are read as their final
# netlists with their extracted parasitics, each slice copy annotated by
# its own path, and the PLL by its Liberty, so its bypass arc is timed in
# shift mode.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT cannot run: $path is missing"
    exit 1
  }
  return $path
}

set ::start [clock seconds]
set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
file mkdir $out
set stem   $out/$mode.$corner

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach library [setting [expr {$corner eq "slow" ? "FLAT_SLOW_LIBS" : "FLAT_FAST_LIBS"}]] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting FLAT_SLICE_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design qce_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == qce_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "FLAT cannot run: [llength $slices] slice instances, not 8"
  exit 1
}
read_spef [need_file [setting FLAT_TOP_SPEF]]
foreach slice $slices {
  read_spef -path $slice [need_file [setting FLAT_SLICE_SPEF]]
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc [need_file $::env(FLAT_EXTRA_SDC)]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

proc keep {text file} {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

# Drivers without parasitics, or with some loads left out, count (the report
# indents those loads below their driver). Tie cells, input ports that drive
# nothing (reserved payload bits) and outputs without loads (spares, unused
# adder outputs) have no wire and are passed over.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
keep $annotation $stem.annotation.rpt
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match "  *" $line]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
  } else {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
    }
  }
  incr unannotated
}

set check [captured {check_setup -verbose}]
keep $check $stem.check_setup.rpt
set unclocked [regexp -all -line {^Warning} $check]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $stem.hold.rpt

# Paths into named registers, for a change that touched their logic
if {[info exists ::env(FLAT_REPORT_TO)] && $::env(FLAT_REPORT_TO) ne ""} {
  set ends [get_pins -quiet $::env(FLAT_REPORT_TO)]
  if {[llength $ends] == 0} {
    puts "FLAT cannot run: no pins match $::env(FLAT_REPORT_TO)"
    exit 1
  }
  report_checks -to $ends -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $stem.to.rpt
  report_checks -to $ends -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $stem.to.rpt
  set to_setup [get_property [lindex [find_timing_paths -to $ends -path_delay max] 0] slack]
  set to_hold  [get_property [lindex [find_timing_paths -to $ends -path_delay min] 0] slack]
  set line [format "FLAT %-5s %-4s to %s: setup %.1f hold %.1f" $mode $corner $::env(FLAT_REPORT_TO) $to_setup $to_hold]
  puts $line
  keep $line $stem.to.summary
}

# Paths that cross between the levels, the boundary of the slices' budgets
proc worst_through {pins delay} {
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}
set crossing_setup [worst_through [get_pins u_slice_*/*] max]
set crossing_hold  [worst_through [get_pins u_slice_*/*] min]

# The PLL's arcs: in shift mode the scan clock reaches the core through the
# bypass arc, in both modes lock and the controls cross the PLL's pins
set pll_paths [llength [find_timing_paths -through [get_pins u_pll/*] -path_delay min_max -group_path_count 10]]

puts "FLAT timed in [expr {[clock seconds] - $::start}] s"
# Warnings of check_setup are listed for the constraints' owner; the check
# of constraints itself is sign-off's
set failed [expr {$setup_wns < 0 || $hold_wns < 0 || $unannotated > 0}]
set line [format "FLAT %-5s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  across levels setup %8s hold %8s  PLL paths %d  unannotated %d  check_setup warnings %d  %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $crossing_setup $crossing_hold $pll_paths \
  $unannotated $unclocked [expr {$failed ? "FAIL" : "pass"}]]
puts $line
set channel [open $stem.summary w]
puts $channel $line
close $channel
exit $failed
