# ============================================================================
# handoff_sdc.tcl -- stand-alone constraints without the sign-off helper
# ============================================================================

# The committed constraints take their port budgets from a helper of the
# sign-off installation, which a reader of the hand-off does not have. The
# step "measure" notes what the helper gives on the routed layout at one
# corner, and the step "write" copies the constraints with those results.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "HANDOFF cannot run: $path is missing"
    exit 1
  }
  return $path
}

proc read_text {path} {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

# Clocks whose mean arrival the constraints ask for
proc helper_clocks {text} {
  set clocks {}
  foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] {
    if {[lsearch $clocks $clock] < 0} {
      lappend clocks $clock
    }
  }
  return $clocks
}

set step  [setting HANDOFF_STEP]
set level [setting HANDOFF_LEVEL]
set sdc   [setting HANDOFF_SDC]

# ============================================================================
# Measure: the helper's results on the routed layout, one corner
# ============================================================================

if {$step eq "measure"} {
  foreach library [setting HANDOFF_LIBS] {
    read_liberty [need_file $library]
  }
  foreach netlist [setting HANDOFF_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design $level
  read_spef [need_file [setting HANDOFF_SPEF]]

  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]

  set found [dict create]
  foreach clock [helper_clocks [read_text $sdc]] {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      puts "HANDOFF cannot run: no register of $clock for its mean arrival"
      exit 1
    }
    dict set found clock $clock pin [get_full_name [lindex $words $at+1]]
    dict set found clock $clock mean [mean_clock_arrival $clock]
  }

  # A clock forwarded from an inner source keeps its arrival at the port,
  # midway between early and late like the mean arrivals
  foreach clock [get_clocks -quiet core_clk_out] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_full_name $pin] eq "core_clk_out"} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict set found port core_clk_out arrival [expr {($early + $late) / 2.0}]
        dict set found port core_clk_out period [get_property $clock period]
      }
    }
    $iterator finish
  }

  set channel [open [setting HANDOFF_OUT] w]
  puts $channel $found
  close $channel
  dict for {clock values} [dict get $found clock] {
    puts [format "HANDOFF %s %s: %s mean arrival %.1f ps at %s" $level [setting HANDOFF_CORNER] \
      $clock [dict get $values mean] [dict get $values pin]]
  }
  exit 0
}

if {$step ne "write"} {
  puts "HANDOFF cannot run: step '$step' is neither measure nor write"
  exit 1
}

# ============================================================================
# Write: the committed constraints with the helper's results in place
# ============================================================================

set slow [read_text [setting HANDOFF_SLOW]]
set fast [expr {$level eq "qce_top" ? [read_text [setting HANDOFF_FAST]] : ""}]
set text [read_text $sdc]
set name [file tail [setting HANDOFF_OUT]]
set origin [setting HANDOFF_ORIGIN]

proc figure {measured path} {
  if {![dict exists $measured {*}$path]} {
    puts "HANDOFF cannot run: no measured [join $path { }]"
    exit 1
  }
  return [format %.1f [dict get $measured {*}$path]]
}

# Commands of the committed file, each with its continuation lines;
# comments and blank lines stand alone
set commands {}
set pending ""
foreach line [split [string trimright $text "\n"] "\n"] {
  append pending $line
  if {[info complete $pending] && ![string match {*\\} $line]} {
    lappend commands $pending
    set pending ""
  } else {
    append pending "\n"
  }
}

# Banner of the committed file, which the generated one replaces
while {[llength $commands] && [string match "#*" [lindex $commands 0]]} {
  set commands [lrange $commands 1 end]
}

# The slice keeps its netlist in the hand-off, so each budget clock is
# resolved to the register that the helper picks, as a reference pin. The
# top is read by its model and has no inner pins: its clocks are ideal with
# the mean arrival as latency, an inner clock source becomes a virtual
# clock, core_clk_out a clock on its port, and inner exceptions are left out.
set body {}
foreach command $commands {
  if {[regexp {^\s*source\s+/opt/signoff/} $command]} {
    continue
  }

  # Budget clocks
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    if {$level eq "qce_top"} {
      set early [figure $fast [list clock $clock mean]]
      set late  [figure $slow [list clock $clock mean]]
      lappend body "# Mean arrival of $clock at its registers: $late ps slow, $early ps fast" \
        "set_clock_latency -max $late \[get_clocks $clock\]" \
        "set_clock_latency -min $early \[get_clocks $clock\]" \
        "set $variable {-clock $clock}"
    } else {
      set pin [dict get $slow clock $clock pin]
      lappend body "# Register nearest the mean arrival of $clock ([figure $slow [list clock $clock mean]] ps slow)" \
        "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    }
    continue
  }
  if {$level ne "qce_top" || ![string match {*get_pins*} $command]} {
    lappend body $command
    continue
  }

  # Clocks from inner pins
  if {[regexp {^\s*create_clock\s} $command]} {
    regsub {\s*\[get_pins [^\]]*\]} $command {} virtual
    lappend body "# The source lies inside the block, so the clock is virtual here." $virtual
    continue
  }
  if {[regexp {^\s*create_generated_clock\s.*-source\s+\[get_pins} $command] \
        && [regexp {\[get_ports\s+\{?(\w+)\}?\]\s*$} $command -> port]} {
    regexp {\-name\s+(\w+)} $command -> clock
    set period [figure $slow [list port $port period]]
    set early  [figure $fast [list port $port arrival]]
    set late   [figure $slow [list port $port arrival]]
    lappend body "# Its source lies inside the block, so it is a clock on its port here, whose" \
      "# edge follows the inner source by $late ps slow and $early ps fast." \
      "create_clock -name $clock -period $period \[get_ports $port\]" \
      "set_clock_latency -source -max $late \[get_clocks $clock\]" \
      "set_clock_latency -source -min $early \[get_clocks $clock\]"
    continue
  }

  # Inner exceptions
  lappend body "# Left out, since it names a pin inside the block:"
  foreach line [split $command "\n"] {
    lappend body "#   $line"
  }
}

set generated [join $body "\n"]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
  if {[string first $word $generated] >= 0} {
    puts "HANDOFF failed: $name still names $word"
    exit 1
  }
}

set rule [string repeat "=" 76]
set channel [open [setting HANDOFF_OUT] w]
puts $channel "# $rule"
puts $channel "# $name -- stand-alone constraints, generated"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $sdc]"
puts $channel "# on the routed $origin."
puts $channel "# Regenerate it with make handoff-sdc rather than edit it."
if {$level eq "qce_top"} {
  puts $channel "# Clocks are ideal, and each budget clock's latency is its mean arrival at"
  puts $channel "# its registers, so the port delays count from the mean arrival as in the"
  puts $channel "# source file. Only ports are named, so that the model alone can be read."
} else {
  puts $channel "# Port delays count from the register nearest the mean clock arrival,"
  puts $channel "# named as a reference pin, as in the source file."
}
puts $channel $generated
close $channel
puts "HANDOFF wrote $name"
