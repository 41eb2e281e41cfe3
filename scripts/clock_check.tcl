# ============================================================================
# clock_check.tcl -- flat clock insertion, skew and slew of both levels
# ============================================================================

# Reads the assembly as flat_timing.tcl does, one mode and corner a session.
# Insertion is measured from u_pll/clk_out, where the core clock leaves the
# PLL in both modes, to the clock pin of every flop of both levels and of
# every SRAM: the late arrival of the rising edge less that at clk_out.
# Skew is the spread of the arrivals midway between early and late, since
# the 5% derates alone part early from late by some 50 ps at this depth.
# The arrival of core_clk_out is compared with that of the port registers,
# taken as the top's registers on timed port paths, which is the set whose
# skew sign-off judges.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "CLOCK cannot run: $path is missing"
    exit 1
  }
  return $path
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
set insertion_limit [setting CLOCK_LIMIT_INSERTION_PS]
set skew_limit      [setting CLOCK_LIMIT_SKEW_PS]
file mkdir $out
set stem $out/$mode.$corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [setting [expr {$corner eq "slow" ? "FLAT_SLOW_LIBS" : "FLAT_FAST_LIBS"}]] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting FLAT_SLICE_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design qce_top
read_spef [need_file [setting FLAT_TOP_SPEF]]
foreach cell [get_cells -filter "ref_name == qce_slice" *] {
  read_spef -path [get_full_name $cell] [need_file [setting FLAT_SLICE_SPEF]]
}
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc [need_file $::env(FLAT_EXTRA_SDC)]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The core clock of the mode: core_clk on the PLL output, or scan_clk,
# which reaches the same output through the bypass arc
set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]

# A port register captures a timed path from an input that is no clock
# source, or lies in the fan-in of an output with an output delay. The scan
# ports and the readiness gating of the ready and valid outputs count as
# well, and inputs bounded only by set_max_delay (the resets) do not. They
# are found under the mode's case analysis, before scan_en is freed below.
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
# A search frees the path ends of the one before, so each is read at once.
set candidates [dict create]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000000] {
  if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
    set pin [[$path_end target_clk_path] pin]
    dict set candidates [get_full_name $pin] [list $pin input]
  }
}
set timed_outputs {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
  if {[$path_end is_output_delay] && ![sta::is_clock [$path_end pin]]} {
    lappend timed_outputs [$path_end pin]
  }
}
if {[llength $timed_outputs] > 0} {
  foreach pin [get_fanin -to $timed_outputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $candidates $name]} {
      dict set candidates $name [list $pin both]
    } else {
      dict set candidates $name [list $pin output]
    }
  }
}

# Sign-off times the top with the slices' timing models, in which a slice
# is one clock pin and no register, so the slices' own flops are left out.
set port_registers {}
set port_sides [dict create input 0 output 0 both 0]
dict for {name entry} $candidates {
  lassign $entry pin side
  if {[string match u_slice_* $name] || [get_property $pin is_port] || ![get_property $pin is_register_clock]} {
    continue
  }
  if {$clock ni [lmap item [get_property $pin clocks] {get_full_name $item}]} {
    continue
  }
  lappend port_registers [list $pin $side]
  dict incr port_sides $side
}

# With scan_en held at 1 the timer passes no edge through an integrated
# clock gate, which leaves the slices' memories untimed in shift mode. The
# tree's delays do not depend on it, so it is freed here.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set source [get_pins u_pll/clk_out]
set source_late  [get_property $source arrival_max_rise]
set source_early [get_property $source arrival_min_rise]

# Clock pins of the core clock's flops and memories at both levels. Clock
# gates are no sinks, and neither is the PLL, whose reference pin the timer
# lists as a register clock in shift mode because lock is timed from it.
# The memories' read and write clock pins are added by name, since the timer
# lists only some of them among the registers.
set registers {}
set seen [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell_type [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell_type] && $cell_type ne "qce_pll"} {
    lappend registers $pin
    dict set seen [get_full_name $pin] 1
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]] && ![dict exists $seen [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
}
if {[llength $registers] == 0} {
  puts "CLOCK cannot run: no register is clocked by $clock"
  exit 1
}

set lines [list [format "%-70s %10s %10s %10s" pin insertion_ps early_ps mid_ps]]
set worst_insertion -1e9
set worst_pin ""
set earliest 1e9
set latest -1e9
set early_pin ""
set late_pin ""
set missing 0
set levels [dict create top {} slice {}]
foreach pin $registers {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr missing
    continue
  }
  set insertion [expr {$late - $source_late}]
  set mid [expr {($late + $early) / 2 - ($source_late + $source_early) / 2}]
  set name [get_full_name $pin]
  dict lappend levels [expr {[string match u_slice_* $name] ? "slice" : "top"}] $mid
  if {$insertion > $worst_insertion} {
    set worst_insertion $insertion
    set worst_pin $name
  }
  if {$mid < $earliest} {
    set earliest $mid
    set early_pin $name
  }
  if {$mid > $latest} {
    set latest $mid
    set late_pin $name
  }
  lappend lines [format "%-70s %10.1f %10.1f %10.1f" $name $insertion [expr {$early - $source_early}] $mid]
}
set skew [expr {$latest - $earliest}]
set channel [open $stem.arrivals.rpt w]
puts $channel [join $lines "\n"]
close $channel

set level_lines {}
dict for {level values} $levels {
  if {[llength $values] > 0} {
    lappend level_lines [format "%s %d pins %.1f to %.1f ps" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew, where the constraints limit it
# ----------------------------------------------------------------------------

# The limit is read from the constraints as written, since the timer keeps
# no query for it. Every pin of the clock network is then read: buffers,
# inverters, gates and muxes on the way, and the clock pins.
set slew_limit ""
foreach sdc [list [setting FLAT_SDC]] {
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\b} $line] &&
        [regexp {set_max_transition\s+([0-9.]+)} $line -> value]} {
      set slew_limit $value
    }
  }
  close $channel
}

set slew_over 0
set slew_worst 0.0
set slew_pins 0
if {$slew_limit ne ""} {
  set seen [dict create]
  set nets [get_nets -of_objects $source]
  foreach port [get_ports -quiet {ref_clk apb_pclk}] {
    lappend nets {*}[get_nets -of_objects $port]
  }
  set slew_lines {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      incr slew_pins
      set slew_worst [expr {max($slew_worst, $slew)}]
      if {$slew > $slew_limit} {
        incr slew_over
        lappend slew_lines [format "%-70s %8.1f" $name $slew]
      }
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_hierarchical]} {
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        }
      }
    }
  }
  set channel [open $stem.slew.rpt w]
  puts $channel [join $slew_lines "\n"]
  close $channel
  set slew_text [format "clock-path slew %.1f ps worst of %d pins, %d over %s ps" $slew_worst $slew_pins $slew_over $slew_limit]
} else {
  set slew_text "no clock-path slew limit in the constraints"
}

# ----------------------------------------------------------------------------
# core_clk_out against the port registers
# ----------------------------------------------------------------------------

# The forwarded clock must reach its pin no earlier than the port
# registers' mean arrival and at most the given offset after it.
set offset_limit [setting CLOCK_LIMIT_CLKOUT_PS]
set port_arrivals {}
set port_lines [list [format "%-70s %-6s %10s" pin side late_ps]]
foreach entry $port_registers {
  lassign $entry pin side
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && abs($late) < 1e6} {
    lappend port_arrivals $late
    lappend port_lines [format "%-70s %-6s %10.1f" [get_full_name $pin] $side $late]
  } else {
    lappend port_lines [format "%-70s %-6s %10s" [get_full_name $pin] $side untimed]
  }
}
set channel [open $stem.port_registers.rpt w]
puts $channel [join $port_lines "\n"]
close $channel
# The timer gives arrivals on the port's pin of the top instance, not on
# the port itself.
set clock_out_late ""
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[get_full_name $pin] eq "core_clk_out"} {
    set clock_out_late [get_property $pin arrival_max_rise]
  }
}
$iterator finish
if {[llength $port_arrivals] == 0 || [llength $port_arrivals] < [llength $port_registers] ||
    ![string is double -strict $clock_out_late] || abs($clock_out_late) > 1e6} {
  set offset_failed 1
  set offset_text [format "core_clk_out or %d of %d port registers untimed" \
    [expr {[llength $port_registers] - [llength $port_arrivals]}] [llength $port_registers]]
} else {
  set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / double([llength $port_arrivals])}]
  set port_spread [tcl::mathfunc::max {*}[lmap late $port_arrivals {expr {abs($late - $port_mean)}}]]
  set offset [expr {$clock_out_late - $port_mean}]
  set offset_failed [expr {$offset < 0 || $offset > $offset_limit}]
  set offset_text [format "core_clk_out %.1f ps, %d port registers (%d input, %d output, %d both) %.1f ps on average (%.1f to %.1f, at most %.1f from the mean), offset %.1f ps (0 to %s)" \
    $clock_out_late [llength $port_arrivals] [dict get $port_sides input] [dict get $port_sides output] \
    [dict get $port_sides both] $port_mean [tcl::mathfunc::min {*}$port_arrivals] \
    [tcl::mathfunc::max {*}$port_arrivals] $port_spread $offset $offset_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed [expr {$worst_insertion > $insertion_limit || $skew > $skew_limit || $slew_over > 0 || $missing > 0 || $offset_failed}]
puts "CLOCK $mode $corner detail: [join $level_lines {; }]; latest $late_pin, earliest $early_pin, insertion worst at $worst_pin"
set line [format "CLOCK %-5s %-4s %d clock pins, insertion %.1f ps (at most %s), skew %.1f ps (at most %s), %d untimed, %s  %s" \
  $mode $corner [llength $registers] $worst_insertion $insertion_limit $skew $skew_limit $missing $slew_text \
  [expr {$failed ? "FAIL" : "pass"}]]
puts $line
puts "CLOCK $mode $corner $offset_text  [expr {$offset_failed ? {FAIL} : {pass}}]"
set channel [open $stem.summary w]
puts $channel $line
close $channel
exit $failed
