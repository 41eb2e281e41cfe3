# ============================================================================
# top_views_compare.tcl -- top model's port arcs against flat timing
# ============================================================================

# Each named arc is timed on the flat assembly (both levels' netlists and
# parasitics) and on the block's model alone, in one setting.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "MODEL cannot run: $path is missing"
    exit 1
  }
  return $path
}

set side   [setting MODEL_SIDE]
set corner [setting MODEL_CORNER]
set period 10000.0

# ----------------------------------------------------------------------------
# Named arcs
# ----------------------------------------------------------------------------

# Kind, port and the clock of its registers. rst_n and apb_presetn are
# timed to the release of their reset synchronizers (recovery), which the
# model writes as a setup arc.
set arcs {
  setup  {apb_pwdata[0]}  apb_clk
  setup  {apb_pwdata[31]} apb_clk
  setup  {apb_paddr[11]}  apb_clk
  setup  apb_psel         apb_clk
  setup  apb_penable      apb_clk
  setup  apb_pwrite       apb_clk
  setup  {scan_in[8]}     apb_clk
  setup  {scan_in[9]}     ref_clk
  setup  apb_presetn      apb_clk
  setup  rst_n            ref_clk
  hold   {apb_pwdata[0]}  apb_clk
  hold   {apb_pwdata[31]} apb_clk
  hold   {apb_paddr[11]}  apb_clk
  hold   apb_psel         apb_clk
  hold   apb_penable      apb_clk
  hold   {scan_in[8]}     apb_clk
  hold   {scan_in[9]}     ref_clk
  output {apb_prdata[0]}  apb_clk
  output {apb_prdata[31]} apb_clk
  output apb_pready       apb_clk
  output apb_pslverr      apb_clk
  output apb_irq          apb_clk
  output {scan_out[8]}    apb_clk
  output {scan_out[9]}    ref_clk
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [setting MODEL_LIBS] {
  read_liberty [need_file $library]
}
if {$side eq "flat"} {
  read_verilog [need_file [setting MODEL_SLICE_NETLIST]]
  read_verilog [need_file [setting MODEL_TOP_NETLIST]]
  link_design qce_top
  set slices [lsort [lmap cell [get_cells -filter "ref_name == qce_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    puts "MODEL cannot run: [llength $slices] slice instances, not 8"
    exit 1
  }
  read_spef [need_file [setting MODEL_TOP_SPEF]]
  foreach slice $slices {
    read_spef -path $slice [need_file [setting MODEL_SLICE_SPEF]]
  }
} elseif {$side eq "model"} {
  read_liberty [need_file [setting MODEL_LIBERTY]]
  read_verilog [need_file [setting MODEL_FRAME]]
  link_design qce_top_frame
} else {
  puts "MODEL cannot run: side '$side' is neither flat nor model"
  exit 1
}

# ----------------------------------------------------------------------------
# Setting
# ----------------------------------------------------------------------------

# Clocks on their ports, the specification's driving cell on every input
# and 5 fF on every output, zero port delays and no uncertainty. The timer
# writes its model without the derates, so both sides are timed without
# them; the flat side also gives each figure with the constraints' 5%
# derates, to show what the model leaves to its reader.

create_clock -name apb_clk -period $period [get_ports apb_pclk]
create_clock -name ref_clk -period $period [get_ports ref_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]

foreach {kind port clock} $arcs {
  if {$kind eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $port]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst_slack {from to delay} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# setup         clock period less the slack, the setup time at the pins
# hold          minus the hold slack, the hold time at the pins
# output_late   latest arrival at the output after the clock edge
# output_early  earliest arrival at the output after the clock edge
proc figures {arcs period} {
  set found {}
  foreach {kind port clock} $arcs {
    if {$kind eq "setup"} {
      set slack [worst_slack [get_ports $port] [get_clocks $clock] max]
      dict set found "$kind $port" [expr {$slack eq "" ? "" : $period - $slack}]
    } elseif {$kind eq "hold"} {
      set slack [worst_slack [get_ports $port] [get_clocks $clock] min]
      dict set found "$kind $port" [expr {$slack eq "" ? "" : -$slack}]
    } else {
      set slack [worst_slack [get_clocks $clock] [get_ports $port] max]
      dict set found "output_late $port" [expr {$slack eq "" ? "" : $period - $slack}]
      dict set found "output_early $port" [worst_slack [get_clocks $clock] [get_ports $port] min]
    }
  }
  return $found
}

set figures [figures $arcs $period]

if {$side eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
  set derated [figures $arcs $period]
  set channel [open [setting MODEL_FIGURES] w]
  dict for {key value} $figures {
    puts $channel [list {*}$key $value [dict get $derated $key]]
  }
  close $channel
  puts "MODEL flat $corner: [dict size $figures] figures"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison with the flat figures
# ----------------------------------------------------------------------------

# An arc passes within the absolute tolerance or the relative one,
# whichever is wider. A figure that is missing on either side fails.
set tolerance_ps  [setting MODEL_TOLERANCE_PS]
set tolerance_pct [setting MODEL_TOLERANCE_PCT]
set flat [dict create]
set channel [open [need_file [setting MODEL_FIGURES]]]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line kind port value derated
  dict set flat "$kind $port" [list $value $derated]
}
close $channel

proc shown {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# The model holds one clock-to-output table, the latest path, which it
# also gives for the earliest change: that figure is listed, not judged.
set failed 0
set worst 0.0
dict for {key value} $figures {
  lassign $key kind port
  lassign [expr {[dict exists $flat $key] ? [dict get $flat $key] : {"" ""}}] reference derated
  set line [format "MODEL %-2s %-12s %-16s flat %8s  model %8s" $corner $kind $port [shown $reference] [shown $value]]
  if {$value eq "" || $reference eq ""} {
    puts "$line  no arc  FAIL"
    set failed 1
    continue
  }
  set difference [expr {$value - $reference}]
  if {$kind eq "output_early"} {
    puts [format "%s  difference %7.1f  not judged, the model holds the latest path only" $line $difference]
    continue
  }
  set allowed [expr {max($tolerance_ps, abs($reference) * $tolerance_pct / 100.0)}]
  set worst [expr {max($worst, abs($difference))}]
  set verdict [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  difference %7.1f  allowed %5.1f  %s  (flat derated %s)" \
    $line $difference $allowed $verdict [shown $derated]]
}

# The core clock's interface ports have no arc in the model, since the
# core clock starts inside the block. Each pin of the block has one wire
# edge to or from its port, and every other edge is an arc of the model.
set core_ports [get_ports -quiet {db_* fd_* fetch_* cqe_* msix_* cpl_* core_clk_out}]
set timed 0
foreach port $core_ports {
  set pin [get_pins u_qce_top/[get_full_name $port]]
  if {[llength [get_timing_edges -to $pin]] + [llength [get_timing_edges -from $pin]] > 1} {
    incr timed
  }
}
puts [format "MODEL %s core clock ports with an arc in the model: %d of %d" $corner $timed [llength $core_ports]]
puts [format "MODEL %s %d figures, largest judged difference %.1f ps, tolerance %s ps or %s%%  %s" \
  $corner [dict size $figures] $worst $tolerance_ps $tolerance_pct [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
